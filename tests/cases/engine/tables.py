"""Snapshot-style tables for the case generators."""

import os


def field(value):
    """A number rounded to 0.1 fs, a missing value as '-'."""
    if value is None:
        return "-"
    if isinstance(value, float):
        return "%g" % round(value, 4)
    return str(value)


def write_table(path, columns, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write("# recoup snapshot 1 %s\n" % os.path.basename(path))
        out.write("\t".join(columns) + "\n")
        out.writelines("\t".join(field(v) for v in row) + "\n" for row in rows)
