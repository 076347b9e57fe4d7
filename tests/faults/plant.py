#!/usr/bin/env python3
"""Plant one fault: find the drawn line, even if moved or reworded, and apply the operator."""
import difflib
import sys
from pathlib import Path

path, line, before, after = Path(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4]
if not path.exists():
    sys.exit(f"file {path} is gone")

lines = path.read_text().splitlines(keepends=True)
stripped = [text.strip() for text in lines]
if line in stripped:
    index = stripped.index(line)
else:
    scores = [(difflib.SequenceMatcher(None, line, text).ratio(), number)
              for number, text in enumerate(stripped) if before in text]
    if not scores or max(scores)[0] < 0.6:
        sys.exit(f"line not found: {line}")
    index = max(scores)[1]
    print(f"line moved or reworded, using: {stripped[index]}")

if before not in lines[index]:
    sys.exit(f"'{before}' not in line {index + 1}")
lines[index] = lines[index].replace(before, after, 1)
path.write_text("".join(lines))
print(f"planted at line {index + 1}: {lines[index].strip()}")
