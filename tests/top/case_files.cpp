// Reader of the testbench case folders
#include "case_files.h"

#include <fstream>
#include <sstream>
#include <stdexcept>

namespace {

struct Reader {
    std::ifstream file;
    std::string path;
    int line_number = 0;

    explicit Reader(const std::string &name) : file(name), path(name) {
        if (!file)
            throw std::runtime_error(path + ": cannot open");
    }

    // Next line that is not empty or a comment
    bool next(std::string &line) {
        while (std::getline(file, line)) {
            line_number++;
            const size_t first = line.find_first_not_of(" \t\r");
            if (first == std::string::npos || line[first] == '#')
                continue;
            return true;
        }
        return false;
    }

    [[noreturn]] void fail(const std::string &what) const {
        throw std::runtime_error(path + ":" + std::to_string(line_number) + ": " + what);
    }
};

uint32_t parse_hex(const Reader &reader, const std::string &text) {
    size_t used = 0;
    unsigned long value = 0;
    try {
        value = std::stoul(text, &used, 16);
    } catch (const std::exception &) {
        reader.fail("bad hex value '" + text + "'");
    }
    if (used != text.size())
        reader.fail("bad hex value '" + text + "'");
    return static_cast<uint32_t>(value);
}

void read_header(Case &result, const std::string &folder) {
    Reader reader(folder + "/case.txt");
    std::string line;
    while (reader.next(line)) {
        std::istringstream words(line);
        std::string key;
        int64_t value;
        std::string rest;
        if (!(words >> key >> value) || (words >> rest))
            reader.fail("expected a key and a number");
        if (key == "bunch0_ui")
            result.bunch0_ui = value;
        else if (key == "end_ui")
            result.end_ui = value;
        else if (key == "frames")
            result.frames = static_cast<int>(value);
        else
            reader.fail("unknown key '" + key + "'");
    }
    if (result.bunch0_ui < 0 || result.end_ui < 0 || result.frames < 0)
        reader.fail("bunch0_ui, end_ui or frames missing");
}

void read_registers(Case &result, const std::string &folder) {
    Reader reader(folder + "/registers.txt");
    std::string line;
    while (reader.next(line)) {
        std::istringstream words(line);
        std::string word;
        RegisterWrite write{};
        if (!(words >> word))
            reader.fail("empty line");
        write.address = parse_hex(reader, word);
        while (words >> word)
            write.data.push_back(parse_hex(reader, word));
        if (write.data.empty() || write.address + write.data.size() > (1u << 18))
            reader.fail("write without data or outside the 18-bit space");
        result.writes.push_back(write);
    }
    if (result.writes.empty())
        reader.fail("no register writes");
}

void read_lanes(Case &result, const std::string &folder) {
    Reader reader(folder + "/lanes.txt");
    std::string line;
    LaneStream *lane = nullptr;
    while (reader.next(line)) {
        std::istringstream words(line);
        std::string word;
        words >> word;
        if (word == "lane") {
            int number;
            std::string key;
            if (!(words >> number >> key) || number < 0 || number > 25)
                reader.fail("bad lane header");
            lane = &result.lanes[number];
            if (lane->present)
                reader.fail("lane given twice");
            lane->present = true;
            if (key == "dead") {
                lane->dead = true;
            } else {
                std::string skew_key;
                if (key != "start" || !(words >> lane->start_ui >> skew_key >> lane->skew_ui)
                        || skew_key != "skew" || lane->skew_ui < 0.0 || lane->skew_ui > 2.5)
                    reader.fail("bad lane header");
            }
            std::string rest;
            if (words >> rest && (lane->dead || rest != "step" || !(words >> lane->step_at >> lane->step_ui)
                                  || lane->step_at < 0 || lane->step_ui < 1 || lane->step_ui > 9 || words >> rest))
                reader.fail("trailing text after lane header, or a bad step");
            continue;
        }
        if (lane == nullptr || lane->dead)
            reader.fail("characters outside a live lane block");
        do {
            uint32_t count = 1;
            const size_t star = word.find('*');
            std::string value = word;
            if (star != std::string::npos) {
                value = word.substr(0, star);
                const std::string digits = word.substr(star + 1);
                if (digits.empty() || digits.find_first_not_of("0123456789") != std::string::npos)
                    reader.fail("bad repeat count in '" + word + "'");
                count = static_cast<uint32_t>(std::stoul(digits));
            }
            if (value.size() != 3)
                reader.fail("character is not three hex digits: '" + word + "'");
            const uint32_t character = parse_hex(reader, value);
            if (character > 0x1ff || count == 0)
                reader.fail("bad character '" + word + "'");
            lane->characters.insert(lane->characters.end(), count, static_cast<uint16_t>(character));
        } while (words >> word);
    }
    for (int number = 0; number < 26; number++)
        if (!result.lanes[number].present)
            reader.fail("lane " + std::to_string(number) + " missing");
}

void read_expected(Case &result, const std::string &folder) {
    Reader reader(folder + "/expected.txt");
    std::string line;
    while (reader.next(line)) {
        const size_t bar = line.find('|');
        std::istringstream words(line.substr(0, bar));
        std::string key;
        ExpectedFrame frame{};
        if (!(words >> key >> frame.lane >> frame.start_ui) || key != "frame" || frame.lane < 0
                || frame.lane > 5)
            reader.fail("bad frame line");
        for (uint8_t &byte : frame.bytes) {
            std::string word;
            if (!(words >> word))
                reader.fail("frame with fewer than nine bytes");
            const uint32_t value = parse_hex(reader, word);
            if (value > 0xff)
                reader.fail("byte out of range");
            byte = static_cast<uint8_t>(value);
        }
        std::string rest;
        if (words >> rest)
            reader.fail("frame with more than nine bytes");
        if (bar != std::string::npos)
            frame.fields = line.substr(bar + 1);
        result.expected.push_back(frame);
    }
    if (static_cast<int>(result.expected.size()) != result.frames)
        reader.fail("frame count differs from case.txt");
}

}  // namespace

Case read_case(const std::string &folder) {
    Case result;
    const size_t slash = folder.find_last_of('/', folder.size() > 1 ? folder.size() - 2 : 0);
    result.name = slash == std::string::npos ? folder : folder.substr(slash + 1);
    while (!result.name.empty() && result.name.back() == '/')
        result.name.pop_back();
    read_header(result, folder);
    read_registers(result, folder);
    read_lanes(result, folder);
    read_expected(result, folder);
    return result;
}
