// Errors, numbers, text helpers and atomic output files
#pragma once

#include <cstdio>
#include <limits>
#include <sstream>
#include <stdexcept>
#include <string>
#include <string_view>
#include <vector>

namespace recoup {

// Any problem with the inputs; main turns it into one error line and exit 2.
class InputError : public std::runtime_error {
public:
    explicit InputError(const std::string& message) : std::runtime_error(message) {}
};

[[noreturn]] void fail(const std::string& message);

constexpr double kInfinity = std::numeric_limits<double>::infinity();

bool parseNumber(std::string_view text, double& value);
std::vector<std::string_view> splitTabs(std::string_view line);
std::vector<std::string> splitWords(std::string_view line);
std::string trim(std::string_view text);
bool globMatch(const std::string& pattern, const std::string& text);
bool fileExists(const std::string& path);
std::string readWholeFile(const std::string& path);
std::string formatNumber(double value, int decimals = 3);

// Kept in memory, then written to NAME.tmp and renamed on close, so an error or a crash
// never leaves a half file. A file never closed is not written at all.
class OutputFile {
public:
    explicit OutputFile(const std::string& path);
    OutputFile(const OutputFile&) = delete;
    OutputFile& operator=(const OutputFile&) = delete;

    std::ostringstream& out() { return buffer_; }
    void close();

private:
    std::string path_;
    std::ostringstream buffer_;
    bool closed_ = false;
};

// Snapshot-style table file: header line, column names, then rows
class TableWriter {
public:
    TableWriter(const std::string& path, const std::vector<std::string>& columns);
    void row(const std::vector<std::string>& fields);
    void close() { file_.close(); }

private:
    OutputFile file_;
};

void makeDirectories(const std::string& path);

}  // namespace recoup
