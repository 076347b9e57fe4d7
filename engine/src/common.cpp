#include "common.h"

#include <cctype>
#include <cerrno>
#include <cmath>
#include <cstdlib>
#include <fnmatch.h>
#include <fstream>
#include <sys/stat.h>

namespace recoup {

void fail(const std::string& message) {
    throw InputError(message);
}

bool parseNumber(std::string_view text, double& value) {
    if (text.empty() || text.size() > 63) {
        return false;
    }
    char buffer[64];
    text.copy(buffer, text.size());
    buffer[text.size()] = '\0';
    char* end = nullptr;
    errno = 0;
    value = std::strtod(buffer, &end);
    return end == buffer + text.size() && errno == 0 && std::isfinite(value);
}

std::vector<std::string_view> splitTabs(std::string_view line) {
    std::vector<std::string_view> fields;
    size_t start = 0;
    while (true) {
        size_t tab = line.find('\t', start);
        if (tab == std::string_view::npos) {
            fields.push_back(line.substr(start));
            break;
        }
        fields.push_back(line.substr(start, tab - start));
        start = tab + 1;
    }
    return fields;
}

std::vector<std::string> splitWords(std::string_view line) {
    std::vector<std::string> words;
    size_t i = 0;
    while (i < line.size()) {
        while (i < line.size() && std::isspace(static_cast<unsigned char>(line[i]))) {
            i++;
        }
        size_t start = i;
        while (i < line.size() && !std::isspace(static_cast<unsigned char>(line[i]))) {
            i++;
        }
        if (i > start) {
            words.emplace_back(line.substr(start, i - start));
        }
    }
    return words;
}

std::string trim(std::string_view text) {
    size_t first = 0;
    while (first < text.size() && std::isspace(static_cast<unsigned char>(text[first]))) {
        first++;
    }
    size_t last = text.size();
    while (last > first && std::isspace(static_cast<unsigned char>(text[last - 1]))) {
        last--;
    }
    return std::string(text.substr(first, last - first));
}

bool globMatch(const std::string& pattern, const std::string& text) {
    return fnmatch(pattern.c_str(), text.c_str(), 0) == 0;
}

bool fileExists(const std::string& path) {
    struct stat info;
    return stat(path.c_str(), &info) == 0;
}

std::string readWholeFile(const std::string& path) {
    std::ifstream input(path, std::ios::binary);
    if (!input) {
        fail("cannot read " + path);
    }
    std::ostringstream text;
    text << input.rdbuf();
    return text.str();
}

std::string formatNumber(double value, int decimals) {
    if (!std::isfinite(value)) {
        return "-";
    }
    char buffer[64];
    std::snprintf(buffer, sizeof buffer, "%.*f", decimals, value);
    std::string text = buffer;
    if (text.find('.') != std::string::npos) {
        while (text.back() == '0') {
            text.pop_back();
        }
        if (text.back() == '.') {
            text.pop_back();
        }
    }
    if (text == "-0") {
        text = "0";
    }
    return text;
}

OutputFile::OutputFile(const std::string& path) : path_(path) {}

void OutputFile::close() {
    if (closed_) {
        return;
    }
    closed_ = true;
    std::string temporary = path_ + ".tmp";
    {
        std::ofstream output(temporary, std::ios::binary | std::ios::trunc);
        if (!output) {
            fail("cannot write " + temporary);
        }
        output << buffer_.str();
        output.flush();
        if (!output) {
            fail("cannot write " + temporary);
        }
    }
    if (std::rename(temporary.c_str(), path_.c_str()) != 0) {
        fail("cannot rename " + temporary + " to " + path_);
    }
}

TableWriter::TableWriter(const std::string& path, const std::vector<std::string>& columns)
    : file_(path) {
    std::string name = path.substr(path.find_last_of('/') + 1);
    file_.out() << "# recoup snapshot 1 " << name << '\n';
    for (size_t i = 0; i < columns.size(); i++) {
        file_.out() << (i ? "\t" : "") << columns[i];
    }
    file_.out() << '\n';
}

void TableWriter::row(const std::vector<std::string>& fields) {
    for (size_t i = 0; i < fields.size(); i++) {
        file_.out() << (i ? "\t" : "") << fields[i];
    }
    file_.out() << '\n';
}

void makeDirectories(const std::string& path) {
    std::string partial;
    size_t position = 0;
    while (position != std::string::npos) {
        position = path.find('/', position + 1);
        partial = path.substr(0, position);
        if (partial.empty()) {
            continue;
        }
        if (mkdir(partial.c_str(), 0777) != 0 && errno != EEXIST) {
            fail("cannot create folder " + partial);
        }
    }
}

}  // namespace recoup
