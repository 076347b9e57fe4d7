#include "liberty.h"

#include "common.h"

#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstring>
#include <set>
#include <zlib.h>

namespace recoup {

namespace {

// Syntax tree

struct Attribute {
    std::string name;
    std::vector<std::string> values;  // one value for a simple attribute
    bool complex = false;
};

struct Group {
    std::string type;
    std::vector<std::string> args;
    std::vector<Attribute> attributes;
    std::vector<Group> groups;
    int line = 0;

    const Attribute* attribute(const char* name) const {
        for (const Attribute& attribute : attributes) {
            if (attribute.name == name) {
                return &attribute;
            }
        }
        return nullptr;
    }

    std::string simple(const char* name, const std::string& otherwise = "") const {
        const Attribute* found = attribute(name);
        if (!found || found->values.empty()) {
            return otherwise;
        }
        return found->values[0];
    }
};

// Groups we never read are parsed but not kept, which halves the time on ASAP7.
bool skippedGroup(std::string_view type) {
    static const std::set<std::string_view> skipped = {
        "internal_power", "normalized_driver_waveform", "receiver_capacitance",
        "output_current_rise", "output_current_fall", "ccsn_first_stage", "ccsn_last_stage",
        "input_voltage", "output_voltage", "wire_load", "wire_load_selection",
        "power_lut_template", "pg_pin", "dynamic_current", "intrinsic_parasitic",
        "leakage_current", "operating_conditions", "output_current_template",
        "power_supply", "fall_power", "rise_power", "lu_table_template_power",
        "rise_capacitance_range", "fall_capacitance_range", "em_lut_template",
        "electromigration", "tlatch", "pin_capacitance"};
    return skipped.count(type) != 0;
}

class Parser {
public:
    Parser(const std::string& file, const std::string& text) : file_(file) {
        position_ = text.data();
        end_ = position_ + text.size();
    }

    Group parseLibrary() {
        Group root;
        next();
        if (current_.type != Kind::Word || view(current_) != "library") {
            error("expected library group");
        }
        parseStatement(&root);
        if (root.groups.empty()) {
            error("no library group");
        }
        next();
        if (current_.type != Kind::End) {
            error("text after the library group");
        }
        return std::move(root.groups.front());
    }

private:
    enum class Kind { Word, String, Punct, End };

    struct Token {
        Kind type = Kind::End;
        const char* start = nullptr;
        size_t length = 0;
        char punct = 0;
        bool newlineBefore = false;
    };

    const std::string& file_;
    const char* position_;
    const char* end_;
    int line_ = 1;
    Token current_;
    Token lookahead_;
    bool hasLookahead_ = false;

    [[noreturn]] void error(const std::string& message) {
        fail(file_ + ", line " + std::to_string(line_) + ": " + message);
    }

    static std::string_view view(const Token& token) {
        return std::string_view(token.start, token.length);
    }

    static std::string text(const Token& token) {
        if (token.type != Kind::String) {
            return std::string(view(token));
        }
        // strings may hold escaped quotes and backslash line continuations
        std::string result;
        result.reserve(token.length);
        for (size_t i = 0; i < token.length; i++) {
            char c = token.start[i];
            if (c == '\\' && i + 1 < token.length) {
                char following = token.start[i + 1];
                if (following == '\n' || following == '\r') {
                    i++;
                    if (following == '\r' && i + 1 < token.length && token.start[i + 1] == '\n') {
                        i++;
                    }
                    continue;
                }
                if (following == '"' || following == '\\') {
                    result.push_back(following);
                    i++;
                    continue;
                }
            }
            result.push_back(c);
        }
        return result;
    }

    bool skipSpace() {
        bool newline = false;
        while (position_ < end_) {
            char c = *position_;
            if (c == '\n') {
                line_++;
                newline = true;
                position_++;
            } else if (c == ' ' || c == '\t' || c == '\r' || c == '\f' || c == '\v') {
                position_++;
            } else if (c == '\\') {
                // line continuation outside strings
                const char* after = position_ + 1;
                while (after < end_ && (*after == ' ' || *after == '\t' || *after == '\r')) {
                    after++;
                }
                if (after < end_ && *after == '\n') {
                    position_ = after + 1;
                    line_++;
                } else {
                    break;
                }
            } else if (c == '/' && position_ + 1 < end_ && position_[1] == '*') {
                const char* close = position_ + 2;
                while (close + 1 < end_ && !(close[0] == '*' && close[1] == '/')) {
                    if (*close == '\n') {
                        line_++;
                        newline = true;
                    }
                    close++;
                }
                if (close + 1 >= end_) {
                    error("comment not closed");
                }
                position_ = close + 2;
            } else if (c == '/' && position_ + 1 < end_ && position_[1] == '/') {
                while (position_ < end_ && *position_ != '\n') {
                    position_++;
                }
            } else {
                break;
            }
        }
        return newline;
    }

    Token scan() {
        Token token;
        token.newlineBefore = skipSpace();
        if (position_ >= end_) {
            return token;
        }
        char c = *position_;
        if (c == '"') {
            const char* start = ++position_;
            while (position_ < end_ && *position_ != '"') {
                if (*position_ == '\\' && position_ + 1 < end_) {
                    if (position_[1] == '\n') {
                        line_++;
                    }
                    position_ += 2;
                    continue;
                }
                if (*position_ == '\n') {
                    line_++;
                }
                position_++;
            }
            if (position_ >= end_) {
                error("string not closed");
            }
            token.type = Kind::String;
            token.start = start;
            token.length = static_cast<size_t>(position_ - start);
            position_++;
            return token;
        }
        if (std::strchr("(){}:;,", c)) {
            token.type = Kind::Punct;
            token.punct = c;
            token.start = position_;
            token.length = 1;
            position_++;
            return token;
        }
        const char* start = position_;
        while (position_ < end_) {
            char d = *position_;
            if (std::isspace(static_cast<unsigned char>(d)) || std::strchr("(){}:;,\"\\", d)) {
                break;
            }
            position_++;
        }
        if (position_ == start) {
            error(std::string("unexpected character '") + c + "'");
        }
        token.type = Kind::Word;
        token.start = start;
        token.length = static_cast<size_t>(position_ - start);
        return token;
    }

    void next() {
        if (hasLookahead_) {
            current_ = lookahead_;
            hasLookahead_ = false;
        } else {
            current_ = scan();
        }
    }

    const Token& peek() {
        if (!hasLookahead_) {
            lookahead_ = scan();
            hasLookahead_ = true;
        }
        return lookahead_;
    }

    static bool isPunct(const Token& token, char c) {
        return token.type == Kind::Punct && token.punct == c;
    }

    void skipOptionalSemicolon() {
        if (isPunct(peek(), ';')) {
            next();
        }
    }

    // One statement starting at the current token. parent is null while skipping.
    void parseStatement(Group* parent) {
        if (current_.type != Kind::Word && current_.type != Kind::String) {
            error("expected an attribute or group name");
        }
        std::string name = text(current_);
        int startLine = line_;
        next();

        // simple attribute, ended by ';' or the end of its line
        if (isPunct(current_, ':')) {
            std::string value;
            bool first = true;
            while (true) {
                const Token& following = peek();
                if (following.type == Kind::End) {
                    error("attribute " + name + " not finished");
                }
                if (isPunct(following, ';') || isPunct(following, '}')) {
                    break;
                }
                if (!first && following.newlineBefore) {
                    break;
                }
                next();
                if (current_.type == Kind::Punct) {
                    error("unexpected '" + std::string(1, current_.punct) + "' in attribute " +
                          name);
                }
                if (!first) {
                    value.push_back(' ');
                }
                if (parent) {
                    value += text(current_);
                }
                first = false;
            }
            if (first) {
                error("attribute " + name + " has no value");
            }
            skipOptionalSemicolon();
            if (parent) {
                Attribute attribute;
                attribute.name = std::move(name);
                attribute.values.push_back(std::move(value));
                parent->attributes.push_back(std::move(attribute));
            }
            return;
        }

        if (!isPunct(current_, '(')) {
            error("expected ':' or '(' after " + name);
        }
        bool keepArgs = parent != nullptr;
        std::vector<std::string> args;
        next();
        bool joinNext = false;  // bus ranges such as A[9:0]
        while (!isPunct(current_, ')')) {
            if (current_.type == Kind::End) {
                error("')' missing after " + name);
            }
            if (current_.type == Kind::Word || current_.type == Kind::String) {
                if (keepArgs && joinNext && !args.empty()) {
                    args.back() += text(current_);
                } else if (keepArgs) {
                    args.push_back(text(current_));
                }
                joinNext = false;
            } else if (isPunct(current_, ':')) {
                if (keepArgs && !args.empty()) {
                    args.back() += ":";
                }
                joinNext = true;
            } else if (!isPunct(current_, ',')) {
                error("unexpected '" + std::string(1, current_.punct) + "' in " + name);
            }
            next();
        }

        // group
        if (isPunct(peek(), '{')) {
            next();
            bool keep = parent && !skippedGroup(name);
            Group group;
            if (keep) {
                group.type = name;
                group.args = std::move(args);
                group.line = startLine;
            }
            next();
            while (!isPunct(current_, '}')) {
                if (current_.type == Kind::End) {
                    error("group " + name + " from line " + std::to_string(startLine) +
                          " not closed");
                }
                if (!isPunct(current_, ';')) {
                    parseStatement(keep ? &group : nullptr);
                }
                next();
            }
            skipOptionalSemicolon();
            if (keep) {
                parent->groups.push_back(std::move(group));
            }
            return;
        }

        // complex attribute
        skipOptionalSemicolon();
        if (parent) {
            Attribute attribute;
            attribute.name = std::move(name);
            attribute.values = std::move(args);
            attribute.complex = true;
            parent->attributes.push_back(std::move(attribute));
        }
    }
};

std::string readMaybeGzip(const std::string& path) {
    gzFile handle = gzopen(path.c_str(), "rb");
    if (!handle) {
        fail("cannot read Liberty file " + path);
    }
    gzbuffer(handle, 1 << 20);
    std::string text;
    std::vector<char> chunk(1 << 20);
    while (true) {
        int count = gzread(handle, chunk.data(), static_cast<unsigned>(chunk.size()));
        if (count < 0) {
            int code = 0;
            std::string message = gzerror(handle, &code);
            gzclose(handle);
            fail("cannot read Liberty file " + path + ": " + message);
        }
        if (count == 0) {
            break;
        }
        text.append(chunk.data(), static_cast<size_t>(count));
    }
    gzclose(handle);
    return text;
}

// Units

double unitScale(const std::string& file, const std::string& text, const char* what,
                 const std::vector<std::pair<const char*, double>>& units) {
    std::string lower;
    for (char c : text) {
        if (!std::isspace(static_cast<unsigned char>(c))) {
            lower.push_back(static_cast<char>(std::tolower(static_cast<unsigned char>(c))));
        }
    }
    size_t digits = 0;
    while (digits < lower.size() &&
           (std::isdigit(static_cast<unsigned char>(lower[digits])) || lower[digits] == '.' ||
            lower[digits] == 'e' || lower[digits] == '-' || lower[digits] == '+')) {
        // stop at the unit's letters, which may start with an 'e' only in exponent form
        if (lower[digits] == 'e' && (digits + 1 >= lower.size() ||
                                     !(std::isdigit(static_cast<unsigned char>(lower[digits + 1])) ||
                                       lower[digits + 1] == '-' || lower[digits + 1] == '+'))) {
            break;
        }
        digits++;
    }
    double multiplier = 1.0;
    if (digits > 0 && !parseNumber(lower.substr(0, digits), multiplier)) {
        fail(file + ": cannot read " + what + " '" + text + "'");
    }
    std::string unit = lower.substr(digits);
    for (const auto& [name, scale] : units) {
        if (unit == name) {
            return multiplier * scale;
        }
    }
    fail(file + ": unsupported " + what + " '" + text + "'");
}

std::vector<double> parseList(const std::string& file, int line,
                              const std::vector<std::string>& items) {
    std::vector<double> numbers;
    for (const std::string& item : items) {
        size_t i = 0;
        while (i < item.size()) {
            while (i < item.size() &&
                   (item[i] == ',' || std::isspace(static_cast<unsigned char>(item[i])))) {
                i++;
            }
            size_t start = i;
            while (i < item.size() && item[i] != ',' &&
                   !std::isspace(static_cast<unsigned char>(item[i]))) {
                i++;
            }
            if (i > start) {
                double value = 0.0;
                if (!parseNumber(std::string_view(item).substr(start, i - start), value)) {
                    fail(file + ", line " + std::to_string(line) + ": bad number '" +
                         item.substr(start, i - start) + "'");
                }
                numbers.push_back(value);
            }
        }
    }
    return numbers;
}

TableVariable variableKind(const std::string& name) {
    if (name == "input_net_transition" || name == "input_transition_time") {
        return TableVariable::InputSlew;
    }
    if (name == "total_output_net_capacitance") {
        return TableVariable::Load;
    }
    if (name == "constrained_pin_transition") {
        return TableVariable::ConstrainedSlew;
    }
    if (name == "related_pin_transition") {
        return TableVariable::RelatedSlew;
    }
    return TableVariable::Other;
}

struct Template {
    TableVariable variable1 = TableVariable::Other;
    TableVariable variable2 = TableVariable::Other;
    std::vector<double> index1;
    std::vector<double> index2;
};

class Converter {
public:
    Converter(const std::string& file) : file_(file) {}

    std::unique_ptr<Library> convert(const Group& root) {
        auto library = std::make_unique<Library>();
        library->name = root.args.empty() ? "" : root.args[0];
        library->file = file_;

        // units
        std::string timeUnit = root.simple("time_unit", "1ns");
        timeScale_ = unitScale(file_, timeUnit, "time_unit",
                               {{"ps", 1.0}, {"ns", 1e3}, {"us", 1e6}, {"fs", 1e-3}});
        capScale_ = 1e3;
        if (const Attribute* load = root.attribute("capacitive_load_unit")) {
            if (load->values.size() != 2) {
                fail(file_ + ": capacitive_load_unit needs a number and a unit");
            }
            capScale_ = unitScale(file_, load->values[0] + load->values[1],
                                  "capacitive_load_unit", {{"ff", 1.0}, {"pf", 1e3}, {"nf", 1e6}});
        }
        leakageScale_ = unitScale(file_, root.simple("leakage_power_unit", "1nW"),
                                  "leakage_power_unit",
                                  {{"pw", 1e-3}, {"nw", 1.0}, {"uw", 1e3}, {"mw", 1e6}, {"w", 1e9}});

        double value = 0.0;
        if (parseNumber(root.simple("default_max_transition"), value)) {
            library->defaultMaxTransition = value * timeScale_;
        }
        if (parseNumber(root.simple("default_max_capacitance"), value)) {
            library->defaultMaxCapacitance = value * capScale_;
        }
        if (parseNumber(root.simple("default_max_fanout"), value)) {
            library->defaultMaxFanout = value;
        }
        if (parseNumber(root.simple("default_cell_leakage_power"), value)) {
            defaultLeakage_ = value * leakageScale_;
        }

        for (const Group& group : root.groups) {
            if (group.type == "lu_table_template" && !group.args.empty()) {
                Template table;
                table.variable1 = variableKind(group.simple("variable_1"));
                table.variable2 = variableKind(group.simple("variable_2"));
                if (const Attribute* index = group.attribute("index_1")) {
                    table.index1 = parseList(file_, group.line, index->values);
                }
                if (const Attribute* index = group.attribute("index_2")) {
                    table.index2 = parseList(file_, group.line, index->values);
                }
                templates_[group.args[0]] = std::move(table);
            }
        }

        for (const Group& group : root.groups) {
            if (group.type == "cell" && !group.args.empty()) {
                library->cells.push_back(convertCell(group, library->name));
            }
        }
        return library;
    }

private:
    const std::string& file_;
    double timeScale_ = 1.0;
    double capScale_ = 1.0;
    double leakageScale_ = 1.0;
    double defaultLeakage_ = 0.0;
    std::map<std::string, Template> templates_;

    double scaleOf(TableVariable variable) const {
        return variable == TableVariable::Load ? capScale_ : timeScale_;
    }

    Table convertTable(const Group& group) {
        Table table;
        table.present = true;
        std::string templateName = group.args.empty() ? "scalar" : group.args[0];
        const Template* base = nullptr;
        auto found = templates_.find(templateName);
        if (found != templates_.end()) {
            base = &found->second;
        } else if (templateName != "scalar") {
            fail(file_ + ", line " + std::to_string(group.line) + ": unknown table template " +
                 templateName);
        }
        if (base) {
            table.variable1 = base->variable1;
            table.variable2 = base->variable2;
            table.index1 = base->index1;
            table.index2 = base->index2;
        }
        if (const Attribute* index = group.attribute("index_1")) {
            table.index1 = parseList(file_, group.line, index->values);
        }
        if (const Attribute* index = group.attribute("index_2")) {
            table.index2 = parseList(file_, group.line, index->values);
        }
        const Attribute* values = group.attribute("values");
        if (!values) {
            fail(file_ + ", line " + std::to_string(group.line) + ": table without values");
        }
        table.values = parseList(file_, group.line, values->values);
        if (base == nullptr) {
            table.index1.clear();
            table.index2.clear();
        }
        size_t rows = std::max<size_t>(1, table.index1.size());
        size_t columns = std::max<size_t>(1, table.index2.size());
        if (table.values.size() != rows * columns) {
            fail(file_ + ", line " + std::to_string(group.line) + ": table has " +
                 std::to_string(table.values.size()) + " values, expected " +
                 std::to_string(rows * columns));
        }
        for (double& index : table.index1) {
            index *= scaleOf(table.variable1);
        }
        for (double& index : table.index2) {
            index *= scaleOf(table.variable2);
        }
        for (double& entry : table.values) {
            entry *= timeScale_;
        }
        return table;
    }

    TimingGroup convertTiming(const Group& group, const std::string& relatedPin) {
        TimingGroup timing;
        timing.relatedPin = relatedPin;
        timing.sense = group.simple("timing_sense");
        timing.type = group.simple("timing_type", "combinational");
        const std::string& type = timing.type;
        if (type.rfind("setup", 0) == 0 || type.rfind("non_seq_setup", 0) == 0) {
            timing.kind = type.rfind("setup", 0) == 0 ? TimingKind::Setup : TimingKind::Other;
        } else if (type.rfind("hold", 0) == 0 || type.rfind("non_seq_hold", 0) == 0) {
            timing.kind = type.rfind("hold", 0) == 0 ? TimingKind::Hold : TimingKind::Other;
        } else if (type.rfind("recovery", 0) == 0) {
            timing.kind = TimingKind::Recovery;
        } else if (type.rfind("removal", 0) == 0) {
            timing.kind = TimingKind::Removal;
        } else if (type == "min_pulse_width" || type == "minimum_period" ||
                   type.rfind("skew", 0) == 0 || type == "nochange_high_high" ||
                   type.rfind("nochange", 0) == 0 || type == "max_clock_tree_path" ||
                   type == "min_clock_tree_path") {
            timing.kind = TimingKind::Other;
        } else {
            timing.kind = TimingKind::Delay;
        }
        timing.risingEdge = type == "rising_edge" || type == "setup_rising" ||
                            type == "hold_rising" || type == "recovery_rising" ||
                            type == "removal_rising";
        timing.fallingEdge = type == "falling_edge" || type == "setup_falling" ||
                             type == "hold_falling" || type == "recovery_falling" ||
                             type == "removal_falling";
        for (const Group& table : group.groups) {
            if (table.type == "cell_rise") {
                timing.cellRise = convertTable(table);
            } else if (table.type == "cell_fall") {
                timing.cellFall = convertTable(table);
            } else if (table.type == "rise_transition") {
                timing.riseTransition = convertTable(table);
            } else if (table.type == "fall_transition") {
                timing.fallTransition = convertTable(table);
            } else if (table.type == "rise_constraint") {
                timing.riseConstraint = convertTable(table);
            } else if (table.type == "fall_constraint") {
                timing.fallConstraint = convertTable(table);
            }
        }
        return timing;
    }

    void convertPin(const Group& group, const std::string& name, LibCell& cell) {
        LibPin pin;
        pin.name = name;
        std::string direction = group.simple("direction");
        pin.input = direction == "input" || direction == "inout";
        pin.output = direction == "output" || direction == "inout";
        pin.clock = group.simple("clock") == "true";
        double value = 0.0;
        if (parseNumber(group.simple("capacitance"), value)) {
            pin.capacitance = value * capScale_;
        }
        if (parseNumber(group.simple("rise_capacitance"), value)) {
            pin.riseCapacitance = value * capScale_;
        }
        if (parseNumber(group.simple("fall_capacitance"), value)) {
            pin.fallCapacitance = value * capScale_;
        }
        if (parseNumber(group.simple("max_capacitance"), value)) {
            pin.maxCapacitance = value * capScale_;
        }
        if (parseNumber(group.simple("max_transition"), value)) {
            pin.maxTransition = value * timeScale_;
        }
        if (parseNumber(group.simple("max_fanout"), value)) {
            pin.maxFanout = value;
        }
        pin.function = group.simple("function");
        pin.function.erase(std::remove_if(pin.function.begin(), pin.function.end(),
                                          [](char c) { return std::isspace(
                                              static_cast<unsigned char>(c)); }),
                           pin.function.end());
        for (const Group& timing : group.groups) {
            if (timing.type != "timing") {
                continue;
            }
            std::string related = timing.simple("related_pin");
            for (const std::string& relatedPin : splitWords(related)) {
                pin.timing.push_back(convertTiming(timing, relatedPin));
            }
        }
        cell.pins.push_back(std::move(pin));
    }

    std::unique_ptr<LibCell> convertCell(const Group& group, const std::string& libraryName) {
        auto cell = std::make_unique<LibCell>();
        cell->name = group.args[0];
        cell->library = libraryName;
        double value = 0.0;
        if (parseNumber(group.simple("area"), value)) {
            cell->area = value;
        }
        cell->footprint = group.simple("cell_footprint");
        cell->clockGate = !group.simple("clock_gating_integrated_cell").empty();

        // leakage: cell value, else unconditional groups, else mean over states
        bool hasCellLeakage = parseNumber(group.simple("cell_leakage_power"), value);
        double plain = 0.0;
        bool hasPlain = false;
        std::map<std::string, double> states;
        std::vector<std::string> signatureParts;
        for (const Group& child : group.groups) {
            if (child.type == "leakage_power") {
                double power = 0.0;
                if (!parseNumber(child.simple("value"), power)) {
                    continue;
                }
                std::string when = child.simple("when");
                if (when.empty()) {
                    plain += power;
                    hasPlain = true;
                } else {
                    states[when] += power;
                }
            } else if (child.type == "pin" || child.type == "bus" || child.type == "bundle") {
                if (child.type == "pin") {
                    for (const std::string& name : child.args) {
                        convertPin(child, name, *cell);
                    }
                } else {
                    for (const Group& member : child.groups) {
                        if (member.type == "pin") {
                            for (const std::string& name : member.args) {
                                convertPin(member, name, *cell);
                            }
                        }
                    }
                    std::string direction = child.simple("direction");
                    signatureParts.push_back(child.type + ":" +
                                             (child.args.empty() ? "" : child.args[0]) + ":" +
                                             direction);
                }
            } else if (child.type == "ff" || child.type == "latch" || child.type == "ff_bank" ||
                       child.type == "latch_bank" || child.type == "statetable") {
                cell->sequential = true;
                if (child.type == "latch" || child.type == "latch_bank") {
                    cell->latch = true;
                }
                std::string part = child.type + "(";
                for (const std::string& arg : child.args) {
                    part += arg + ",";
                }
                part += ")";
                std::vector<std::string> fields;
                for (const Attribute& attribute : child.attributes) {
                    std::string text = attribute.name + "=";
                    for (const std::string& item : attribute.values) {
                        text += item;
                    }
                    text.erase(std::remove_if(text.begin(), text.end(),
                                              [](char c) { return std::isspace(
                                                  static_cast<unsigned char>(c)); }),
                               text.end());
                    fields.push_back(text);
                }
                std::sort(fields.begin(), fields.end());
                for (const std::string& field : fields) {
                    part += field + ";";
                }
                signatureParts.push_back(part);
            }
        }
        if (hasCellLeakage) {
            cell->leakage = value * leakageScale_;
        } else if (hasPlain) {
            cell->leakage = plain * leakageScale_;
        } else if (!states.empty()) {
            double sum = 0.0;
            for (const auto& [when, power] : states) {
                sum += power;
            }
            cell->leakage = sum / static_cast<double>(states.size()) * leakageScale_;
        } else {
            cell->leakage = defaultLeakage_;
        }

        // function signature
        for (const LibPin& pin : cell->pins) {
            signatureParts.push_back("pin:" + pin.name + ":" +
                                     (pin.input ? "i" : "") + (pin.output ? "o" : "") + ":" +
                                     pin.function);
        }
        if (cell->clockGate) {
            signatureParts.push_back("icg:" + group.simple("clock_gating_integrated_cell"));
        }
        std::sort(signatureParts.begin(), signatureParts.end());
        for (const std::string& part : signatureParts) {
            cell->signature += part + "|";
        }

        // buffer and inverter
        const LibPin* onlyInput = nullptr;
        const LibPin* onlyOutput = nullptr;
        int inputs = 0;
        int outputs = 0;
        for (const LibPin& pin : cell->pins) {
            if (pin.input && !pin.output) {
                inputs++;
                onlyInput = &pin;
            } else if (pin.output && !pin.input) {
                outputs++;
                onlyOutput = &pin;
            }
        }
        if (inputs == 1 && outputs == 1 && !cell->sequential && !cell->clockGate) {
            const std::string& function = onlyOutput->function;
            const std::string& input = onlyInput->name;
            cell->buffer = function == input || function == "(" + input + ")";
            cell->inverter = function == "!" + input || function == input + "'" ||
                             function == "(!" + input + ")" || function == "!(" + input + ")";
        }
        return cell;
    }
};

// Index of the interval used for interpolation; outside the axis the end interval
// is used, so the same formula extrapolates linearly.
size_t interval(const std::vector<double>& axis, double x) {
    size_t count = axis.size();
    if (count < 2 || x <= axis[1]) {
        return 0;
    }
    if (x >= axis[count - 2]) {
        return count - 2;
    }
    size_t low = 1;
    size_t high = count - 2;
    while (high - low > 1) {
        size_t middle = (low + high) / 2;
        if (axis[middle] <= x) {
            low = middle;
        } else {
            high = middle;
        }
    }
    return low;
}

}  // namespace

double Table::lookup(double slew, double second) const {
    auto valueFor = [&](TableVariable variable) {
        return (variable == TableVariable::Load || variable == TableVariable::RelatedSlew)
                   ? second
                   : slew;
    };
    double x = valueFor(variable1);
    double y = valueFor(variable2);
    if (index1.empty()) {
        return values.empty() ? 0.0 : values[0];
    }
    size_t columns = std::max<size_t>(1, index2.size());
    auto at = [&](size_t i, size_t j) { return values[i * columns + j]; };

    if (index1.size() == 1 && index2.size() <= 1) {
        return at(0, 0);
    }
    if (index2.size() <= 1) {
        size_t i = interval(index1, x);
        double x0 = index1[i];
        double x1 = index1[i + 1];
        double t = (x - x0) / (x1 - x0);
        return at(i, 0) + t * (at(i + 1, 0) - at(i, 0));
    }
    if (index1.size() == 1) {
        size_t j = interval(index2, y);
        double y0 = index2[j];
        double y1 = index2[j + 1];
        double u = (y - y0) / (y1 - y0);
        return at(0, j) + u * (at(0, j + 1) - at(0, j));
    }
    size_t i = interval(index1, x);
    size_t j = interval(index2, y);
    double t = (x - index1[i]) / (index1[i + 1] - index1[i]);
    double u = (y - index2[j]) / (index2[j + 1] - index2[j]);
    return (1 - t) * (1 - u) * at(i, j) + t * (1 - u) * at(i + 1, j) +
           (1 - t) * u * at(i, j + 1) + t * u * at(i + 1, j + 1);
}

double LibPin::loadCapacitance() const {
    double value = capacitance;
    if (riseCapacitance >= 0.0 || fallCapacitance >= 0.0) {
        value = std::max(riseCapacitance, fallCapacitance);
    }
    return value;
}

const LibPin* LibCell::pin(const std::string& pinName) const {
    for (const LibPin& candidate : pins) {
        if (candidate.name == pinName) {
            return &candidate;
        }
    }
    return nullptr;
}

std::unique_ptr<Library> readLiberty(const std::string& path) {
    std::string text = readMaybeGzip(path);
    Group root;
    {
        Parser parser(path, text);
        root = parser.parseLibrary();
    }
    text.clear();
    text.shrink_to_fit();
    Converter converter(path);
    return converter.convert(root);
}

void CornerLibraries::add(const Library* library) {
    libraries_.push_back(library);
    for (const auto& cell : library->cells) {
        cells_.emplace(cell->name, cell.get());
    }
}

const LibCell* CornerLibraries::cell(const std::string& name) const {
    auto found = cells_.find(name);
    return found == cells_.end() ? nullptr : found->second;
}

}  // namespace recoup
