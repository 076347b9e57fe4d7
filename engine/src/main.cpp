#include "common.h"
#include "liberty.h"
#include "run.h"

#include <chrono>
#include <iostream>
#include <new>

namespace {

const char* kUsage =
    "usage: recoup-engine plan RUN_DIR PASS\n"
    "       recoup-engine settle RUN_DIR ROUND\n"
    "       recoup-engine predict RUN_DIR PASS CHANGES OUT\n"
    "       recoup-engine accuracy PREDICT SNAPSHOT\n"
    "       recoup-engine liberty FILE ...\n";

int parseIndex(const std::string& text, const char* what) {
    if (text.empty() || text.size() > 6 ||
        text.find_first_not_of("0123456789") != std::string::npos) {
        recoup::fail(std::string(what) + " must be a whole number, not '" + text + "'");
    }
    return std::stoi(text);
}

std::string folderArgument(std::string folder) {
    while (folder.size() > 1 && folder.back() == '/') {
        folder.pop_back();
    }
    if (!recoup::fileExists(folder)) {
        recoup::fail("no run folder " + folder);
    }
    return folder;
}

// Reads Liberty files and reports cells and time, to check a library before a run.
int readLibraries(int count, char** files) {
    auto begin = std::chrono::steady_clock::now();
    size_t cells = 0;
    for (int i = 0; i < count; i++) {
        auto library = recoup::readLiberty(files[i]);
        cells += library->cells.size();
        std::cout << files[i] << "\t" << library->name << "\t" << library->cells.size()
                  << " cells\n";
    }
    double seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    std::cout << "total\t" << cells << " cells\t" << recoup::formatNumber(seconds, 2) << " s\n";
    return 0;
}

}  // namespace

int main(int argc, char** argv) {
    try {
        if (argc < 2) {
            std::cerr << kUsage;
            return 2;
        }
        std::string command = argv[1];
        if (command == "liberty" && argc >= 3) {
            return readLibraries(argc - 2, argv + 2);
        }
        if ((command == "plan" || command == "settle") && argc == 4) {
            std::string folder = folderArgument(argv[2]);
            if (command == "plan") {
                return recoup::runPlan(folder, parseIndex(argv[3], "PASS"));
            }
            return recoup::runSettle(folder, parseIndex(argv[3], "ROUND"));
        }
        if (command == "predict" && argc == 6) {
            return recoup::runPredict(folderArgument(argv[2]), parseIndex(argv[3], "PASS"),
                                      argv[4], argv[5]);
        }
        if (command == "accuracy" && argc == 4) {
            return recoup::runAccuracy(argv[2], folderArgument(argv[3]));
        }
        std::cerr << "recoup-engine: error: bad command line\n" << kUsage;
        return 2;
    } catch (const recoup::InputError& error) {
        std::cerr << "recoup-engine: error: " << error.what() << "\n";
        return 2;
    } catch (const std::bad_alloc&) {
        std::cerr << "recoup-engine: error: out of memory\n";
        return 2;
    } catch (const std::exception& error) {
        std::cerr << "recoup-engine: error: " << error.what() << "\n";
        return 2;
    }
}
