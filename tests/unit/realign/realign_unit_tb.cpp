// Realign unit test: behavioral ingest, bank ports and macros around rsb_realign and rsb_coeff_bank.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <string>
#include <vector>

#include "Vrealign_unit_top.h"
#include "verilated.h"

namespace {

constexpr int kPositions = 36864;
constexpr int kWords = 6144;
constexpr int kBlocks = 288;
constexpr int kBeats = 9216;
constexpr int kReadLatency = 4;
constexpr uint64_t kWordMask = (uint64_t(1) << 39) - 1;

struct Sector {
  int pair = 0;
  int offset = 0;
  int gap = 0;
  int skew = 0;
  int drop = 0;
  int parity = -1;
  int commit = -1;
  int idle = 0;
  std::vector<uint32_t> commit_set;
  std::vector<uint16_t> timing;
  std::vector<uint32_t> beats;
  std::vector<uint64_t> expect;
  int seq = 0;
  int gen = 0;
  bool started = false;
  long last_beat_cycle = -1;
  long last_write_cycle = -1;
  long done_cycle = -1;
  int writes = 0;
  int write_next = 0;                // oldest word not yet written
  bool write_ahead = false;          // write_next + 1 was written before write_next
  bool parity_seen = false;
};

struct Return {
  long cycle;
  uint64_t data;
};

struct StagedWrite {
  int index;
  uint32_t data;
};

uint64_t parity_of(uint64_t lanes) {
  uint64_t parity = 0;
  for (int pair = 0; pair < 3; pair++) {
    parity |= uint64_t(__builtin_parityll((lanes >> (12 * pair)) & 0xFFF)) << pair;
  }
  return lanes | (parity << 36);
}

int failures = 0;

void fail(long cycle, const std::string& text) {
  if (failures < 20) {
    std::printf("FAIL cycle %ld: %s\n", cycle, text.c_str());
  }
  failures++;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::printf("usage: %s CASE_FILE\n", argv[0]);
    return 2;
  }
  std::ifstream in(argv[1]);
  if (!in) {
    std::printf("FAIL cannot read %s\n", argv[1]);
    return 1;
  }

  // CASE FILE
  int taps = 0;
  int sector_count = 0;
  int has_first = 0;
  in >> std::dec >> taps >> sector_count >> has_first;
  std::vector<uint32_t> first_set;
  if (has_first) {
    for (int i = 0; i < 4 * taps; i++) {
      uint32_t word;
      in >> std::hex >> word;
      first_set.push_back(word);
    }
  }
  std::vector<Sector> sectors(sector_count);
  for (auto& sector : sectors) {
    in >> std::dec >> sector.pair >> sector.offset >> sector.gap >> sector.skew >> sector.drop >> sector.parity >>
        sector.commit >> sector.idle;
    if (sector.commit >= 0) {
      for (int i = 0; i < 4 * taps; i++) {
        uint32_t word;
        in >> std::hex >> word;
        sector.commit_set.push_back(word);
      }
    }
    sector.timing.resize(kBlocks);
    for (auto& word : sector.timing) {
      uint32_t value;
      in >> std::hex >> value;
      word = uint16_t(value);
    }
    sector.beats.resize(kBeats);
    for (auto& beat : sector.beats) in >> std::hex >> beat;
    sector.expect.resize(kWords);
    for (auto& word : sector.expect) in >> std::hex >> word;
  }
  if (!in) {
    std::printf("FAIL short case file %s\n", argv[1]);
    return 1;
  }

  auto top = std::make_unique<Vrealign_unit_top>();

  // MACROS, STALE CONTENT
  std::vector<uint64_t> memory(2 * 3 * 2048);
  std::vector<uint64_t> timing_memory(2 * 256);
  uint64_t random_state = 0x9E3779B97F4A7C15ull;
  auto next_random = [&random_state]() {
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  };
  for (auto& word : memory) word = next_random() & kWordMask;
  for (auto& row : timing_memory) row = next_random();
  auto cell = [](int pair, int word) { return (pair * 3 + word % 3) * 2048 + word / 3; };

  // INGEST MODEL STATE
  int ingest_sector = -1;            // sector whose beats arrive at the port
  int ingest_beat = 0;
  int wait_cycles = 0;
  bool port_valid = false;           // beat in the port register
  int port_sector = 0;
  int port_beat = 0;
  std::deque<std::pair<int, uint64_t>> b_queue;   // word index and value, tagged with sector below
  std::deque<int> b_queue_sector;
  std::deque<std::pair<int, uint64_t>> t_queue;   // row and value
  std::deque<int> t_queue_sector;
  uint64_t pack_lanes = 0;
  int pack_word = -1;
  uint64_t collect_row = 0;
  bool next_b_valid = false;
  int next_b_sector = 0;
  std::pair<int, uint64_t> next_b;
  bool next_t_valid = false;
  int next_t_sector = 0;
  std::pair<int, uint64_t> next_t;
  int fill_sector = -1;              // sector shown on fill_*
  int fill_sector_pending = -1;
  int pending_skew = 0;
  bool fill_active = false;
  int word_limit = 0;
  int timing_limit = 0;
  long full_since = -1;
  int gen_commit = 0;
  int gen_active = 0;
  bool load = false;
  std::deque<StagedWrite> staged_writes;
  bool commit_after_writes = false;
  int seq = 0;

  // REALIGN OUTPUT CHECK STATE
  std::deque<int> align_order;       // sectors in allocation order
  std::deque<Return> read_returns;
  std::deque<Return> timing_returns;
  long max_latency_beat = 0;
  long max_latency_write = 0;
  long reads = 0;
  long timing_reads = 0;
  int sectors_done = 0;
  long last_activity = 0;
  // TRACE_FROM=N prints the macro accesses of cycles N to N + 119.
  long trace_from = getenv("TRACE_FROM") ? atol(getenv("TRACE_FROM")) : -1;

  // RESET
  top->clk = 0;
  top->reset = 1;
  top->scan_en = 0;
  top->__SYM__abort = 0;
  for (int i = 0; i < 6; i++) {
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
  }
  top->reset = 0;

  if (has_first) {
    for (int i = 0; i < 4 * taps; i++) staged_writes.push_back({i, first_set[i]});
    commit_after_writes = true;
  }
  int first_gap = 4 * taps + 20;
  wait_cycles = first_gap;
  ingest_sector = 0;

  const long limit_cycles = long(sector_count) * (kBeats * 2 + 2000) + 20000;
  long cycle = 0;
  for (cycle = 0; cycle < limit_cycles; cycle++) {
    // WRITES PRESENTED THIS CYCLE (decided last cycle)
    bool present_b = next_b_valid;
    int present_b_sector = next_b_sector;
    auto present_b_word = next_b;
    bool present_t = next_t_valid;
    int present_t_sector = next_t_sector;
    auto present_t_row = next_t;

    // PORT REGISTER: PROCESS THE BEAT THAT ARRIVED LAST CYCLE
    bool sector_valid = false;
    bool sector_end = false;
    if (port_valid) {
      Sector& sector = sectors[port_sector];
      sector_end = port_beat == kBeats - 1;
      if (port_beat == 0) {
        sector_valid = true;
        sector.seq = seq;
        seq = (seq + 1) & 7;
        sector.gen = gen_commit;
        sector.started = true;
        bool commit_owed = has_first && gen_commit == 0;
        if (port_sector > 0) {
          const Sector& previous = sectors[port_sector - 1];
          commit_owed = previous.commit >= 0 && gen_commit == previous.gen;
        }
        if (commit_owed) fail(cycle, "the coefficient commit for this sector had not completed at its start");
        align_order.push_back(port_sector);
        pack_word = -1;
        pack_lanes = 0;
        collect_row = 0;
        if (sector.skew) {
          fill_sector_pending = port_sector;
          pending_skew = 1;
        } else {
          fill_sector = port_sector;
          fill_active = true;
          word_limit = std::max(0, sector.offset) / 6;
          timing_limit = 0;
          full_since = -1;
        }
      }
      for (int lane = 0; lane < 4; lane++) {
        int sample_index = 4 * port_beat + lane;
        int position = sample_index + sector.offset;
        if (position < 0 || position >= kPositions) continue;
        int word = position / 6;
        int word_lane = position % 6;
        if (word != pack_word) {
          pack_word = word;
          pack_lanes = 0;
        }
        pack_lanes |= uint64_t((sector.beats[port_beat] >> (6 * lane)) & 0x3F) << (6 * word_lane);
        if (word_lane == 5) {
          b_queue.push_back({word, parity_of(pack_lanes)});
          b_queue_sector.push_back(port_sector);
          pack_word = -1;
          pack_lanes = 0;
        }
      }
      if (port_beat % 32 == 0) {
        int block = port_beat / 32;
        if (block % 4 == 0) collect_row = 0;
        collect_row |= uint64_t(sector.timing[block]) << (16 * (block % 4));
        t_queue.push_back({block / 4, collect_row});
        t_queue_sector.push_back(port_sector);
      }
      if (port_beat == kBeats - 1 && pack_word >= 0) {
        b_queue.push_back({pack_word, parity_of(pack_lanes)});
        b_queue_sector.push_back(port_sector);
        pack_word = -1;
      }
    }
    if (pending_skew && !sector_valid) {
      pending_skew = 0;
      fill_sector = fill_sector_pending;
      fill_active = true;
      word_limit = std::max(0, sectors[fill_sector].offset) / 6;
      timing_limit = 0;
      full_since = -1;
    }

    // LOOKAHEAD FOR NEXT CYCLE
    next_b_valid = !b_queue.empty();
    if (next_b_valid) {
      next_b = b_queue.front();
      next_b_sector = b_queue_sector.front();
      b_queue.pop_front();
      b_queue_sector.pop_front();
      Sector& sector = sectors[next_b_sector];
      if (next_b.first == sector.parity) next_b.second ^= uint64_t(1) << 36;
    }
    next_t_valid = !t_queue.empty();
    if (next_t_valid) {
      next_t = t_queue.front();
      next_t_sector = t_queue_sector.front();
      t_queue.pop_front();
      t_queue_sector.pop_front();
    }

    // COEFFICIENT REGISTERS
    load = false;
    bool stage_valid = false;
    StagedWrite stage_write{0, 0};
    if (gen_commit != gen_active) {
      if (!((top->busy_gen_valid >> gen_active) & 1)) load = true;
    } else if (!staged_writes.empty() && cycle >= 4) {
      stage_valid = true;
      stage_write = staged_writes.front();
      staged_writes.pop_front();
    }

    // INPUTS
    top->sector_valid = sector_valid;
    top->sector_end = sector_end;
    if (sector_valid) {
      const Sector& sector = sectors[port_sector];
      top->sector_pair = sector.pair;
      top->sector_offset = sector.offset & 0x7F;
      top->sector_seq = sector.seq;
      top->sector_gen = sector.gen;
    }
    top->fill_active = fill_active;
    top->fill_pair = fill_sector >= 0 ? sectors[fill_sector].pair : 0;
    top->fill_seq = fill_sector >= 0 ? sectors[fill_sector].seq : 0;
    top->fill_word_limit = word_limit;
    top->fill_timing_limit = timing_limit;
    top->ing_b_next_valid = next_b_valid;
    top->ing_b_next_pair = next_b_valid ? sectors[next_b_sector].pair : 0;
    top->ing_b_next_bank = next_b_valid ? next_b.first % 3 : 0;
    top->ing_t_next_valid = next_t_valid;
    top->ing_t_next_pair = next_t_valid ? sectors[next_t_sector].pair : 0;
    top->gen_active = gen_active;
    top->load = load;
    top->stage_wr_valid = stage_valid;
    top->stage_wr_index = stage_write.index;
    top->stage_wr_data = stage_write.data;
    top->rd_data_valid = 0;
    top->rd_data = next_random() & kWordMask;
    if (!read_returns.empty() && read_returns.front().cycle == cycle) {
      top->rd_data_valid = 1;
      top->rd_data = read_returns.front().data;
      read_returns.pop_front();
    }
    top->trd_data_valid = 0;
    top->trd_data = next_random();
    if (!timing_returns.empty() && timing_returns.front().cycle == cycle) {
      top->trd_data_valid = 1;
      top->trd_data = timing_returns.front().data;
      timing_returns.pop_front();
    }

    top->clk = 0;
    top->eval();

    // MACRO ACCESSES OF THIS CYCLE
    bool tracing = trace_from >= 0 && cycle >= trace_from && cycle < trace_from + 120;
    int users[2][3] = {{0, 0, 0}, {0, 0, 0}};
    if (present_b) {
      const Sector& sector = sectors[present_b_sector];
      users[sector.pair][present_b_word.first % 3]++;
      memory[cell(sector.pair, present_b_word.first)] = present_b_word.second;
      sectors[present_b_sector].last_write_cycle = cycle;
      if (tracing) {
        std::printf("cycle %ld ingest write pair %d word %d\n", cycle, sector.pair, present_b_word.first);
      }
    }
    if (top->wr_valid) {
      if (tracing) {
        std::printf("cycle %ld realign write pair %d word %d\n", cycle, top->wr_pair, 3 * top->wr_addr + top->wr_bank);
      }
      users[top->wr_pair][top->wr_bank]++;
      int word = 3 * top->wr_addr + top->wr_bank;
      if (align_order.empty()) {
        fail(cycle, "write with no sector");
      } else {
        Sector& sector = sectors[align_order.front()];
        if (top->wr_pair != sector.pair) fail(cycle, "write to the wrong pair");
        // Words are written in order, except that a word may go one ahead of the oldest unwritten one, which then
        // follows at once.
        if (word == sector.write_next) {
          sector.write_next += sector.write_ahead ? 2 : 1;
          sector.write_ahead = false;
        } else if (word == sector.write_next + 1 && !sector.write_ahead) {
          sector.write_ahead = true;
        } else {
          fail(cycle, "write order: word " + std::to_string(word) + " with word " + std::to_string(sector.write_next) +
                          (sector.write_ahead ? " owed after its successor" : " the oldest unwritten one"));
        }
        if (word < kWords && top->wr_data != sector.expect[word]) {
          char text[160];
          std::snprintf(text, sizeof text, "sector %d word %d data %010llx expected %010llx", align_order.front(),
                        word, (unsigned long long)top->wr_data, (unsigned long long)sector.expect[word]);
          fail(cycle, text);
        }
        sector.writes++;
      }
      if (word < kWords) memory[cell(top->wr_pair, word)] = top->wr_data;
      last_activity = cycle;
    }
    if (top->rd_valid) {
      users[top->rd_pair][top->rd_bank]++;
      int word = 3 * top->rd_addr + top->rd_bank;
      uint64_t data = word < kWords ? memory[cell(top->rd_pair, word)] : 0;
      read_returns.push_back({cycle + kReadLatency, data});
      if (tracing) std::printf("cycle %ld realign read pair %d word %d\n", cycle, top->rd_pair, word);
      reads++;
    }
    for (int pair = 0; pair < 2; pair++) {
      for (int bank = 0; bank < 3; bank++) {
        if (users[pair][bank] > 1) fail(cycle, "bank collision pair " + std::to_string(pair));
      }
    }
    if (present_t) {
      int pair = sectors[present_t_sector].pair;
      timing_memory[pair * 256 + present_t_row.first] = present_t_row.second;
      if (top->trd_valid && top->trd_pair == pair) fail(cycle, "timing macro collision");
    }
    if (top->trd_valid) {
      timing_returns.push_back({cycle + kReadLatency, timing_memory[top->trd_pair * 256 + top->trd_addr]});
      timing_reads++;
    }

    // PARITY ERRORS AND COMPLETION
    if (top->par_err_valid) {
      bool matched = false;
      for (int index : align_order) {
        Sector& sector = sectors[index];
        if (sector.pair == top->par_err_pair && sector.parity == top->par_err_word && !sector.parity_seen) {
          sector.parity_seen = true;
          matched = true;
          break;
        }
      }
      if (!matched) fail(cycle, "unexpected parity error at word " + std::to_string(top->par_err_word));
    }
    if (top->align_done) {
      if (align_order.empty()) {
        fail(cycle, "align_done with no sector");
      } else {
        int index = align_order.front();
        Sector& sector = sectors[index];
        align_order.pop_front();
        sector.done_cycle = cycle;
        if (top->align_done_pair != sector.pair) fail(cycle, "align_done pair");
        if (sector.writes != kWords || sector.write_next != kWords) {
          fail(cycle, "align_done after " + std::to_string(sector.writes) + " writes");
        }
        long from_beat = cycle - sector.last_beat_cycle;
        long from_write = cycle - sector.last_write_cycle;
        max_latency_beat = std::max(max_latency_beat, from_beat);
        max_latency_write = std::max(max_latency_write, from_write);
        std::printf("sector %d pair %d offset %d: align_done %ld cycles after its last beat, %ld after its last "
                    "write\n", index, sector.pair, sector.offset, from_beat, from_write);
        sectors_done++;
      }
    }

    // LIMITS FOR NEXT CYCLE (writes presented this cycle count from the next cycle on)
    if (present_b && present_b_sector == fill_sector && present_b_word.first + 1 > word_limit) {
      word_limit = present_b_word.first + 1;
    }
    if (fill_sector >= 0 && fill_active) {
      Sector& sector = sectors[fill_sector];
      if (present_t && present_t_sector == fill_sector) timing_limit++;
      bool processed = ingest_sector > fill_sector;
      bool queued = next_b_valid && next_b_sector == fill_sector;
      for (int index : b_queue_sector) queued |= index == fill_sector;
      if (processed && !queued) word_limit = kWords;
      if (word_limit == kWords && timing_limit == kBlocks) {
        if (full_since < 0) full_since = cycle;
        if (sector.drop && cycle - full_since >= 2) fill_active = false;
      }
    }

    // COMMIT
    if (commit_after_writes && staged_writes.empty() && !stage_valid && gen_commit == gen_active) {
      gen_commit ^= 1;
      commit_after_writes = false;
    }
    if (load) gen_active ^= 1;

    // PORT: BEAT ARRIVAL THIS CYCLE
    port_valid = false;
    if (ingest_sector >= 0 && ingest_sector < sector_count) {
      Sector& sector = sectors[ingest_sector];
      if (ingest_beat == 0 && wait_cycles > 0) {
        wait_cycles--;
      } else if (ingest_beat > 0 && sector.idle > 0 && int(next_random() % 100) < sector.idle) {
      } else {
        port_valid = true;
        port_sector = ingest_sector;
        port_beat = ingest_beat;
        if (ingest_beat == sector.commit) {
          for (int i = 0; i < 4 * taps; i++) staged_writes.push_back({i, sector.commit_set[i]});
          commit_after_writes = true;
        }
        ingest_beat++;
        if (ingest_beat == kBeats) {
          sector.last_beat_cycle = cycle;
          ingest_sector++;
          ingest_beat = 0;
          if (ingest_sector < sector_count) wait_cycles = sectors[ingest_sector].gap;
        }
      }
    }

    top->clk = 1;
    top->eval();

    if (sectors_done == sector_count && cycle - last_activity > 200) break;
  }

  // FINAL CHECKS
  if (sectors_done != sector_count) {
    fail(cycle, "only " + std::to_string(sectors_done) + " of " + std::to_string(sector_count) + " sectors landed");
  }
  for (int index = 0; index < sector_count; index++) {
    const Sector& sector = sectors[index];
    if (sector.parity >= 0 && !sector.parity_seen) {
      fail(cycle, "missed parity error of sector " + std::to_string(index));
    }
  }
  for (int pair = 0; pair < 2; pair++) {
    int last = -1;
    for (int index = 0; index < sector_count; index++) {
      if (sectors[index].pair == pair) last = index;
    }
    if (last < 0) continue;
    int wrong = 0;
    for (int word = 0; word < kWords; word++) {
      if (memory[cell(pair, word)] != sectors[last].expect[word]) wrong++;
    }
    if (wrong) fail(cycle, "pair " + std::to_string(pair) + " image has " + std::to_string(wrong) + " wrong words");
  }
  if (top->busy) fail(cycle, "busy after the last sector");
  for (int i = 0; i < 4 * taps; i++) {
    top->stage_rd_index = i;
    top->eval();
    const std::vector<uint32_t>* last_set = has_first ? &first_set : nullptr;
    for (const auto& sector : sectors) {
      if (sector.commit >= 0) last_set = &sector.commit_set;
    }
    if (last_set && top->stage_rd_data != (*last_set)[i]) fail(cycle, "staged read back word " + std::to_string(i));
  }

  std::printf("taps %d: %ld cycles, %ld raw reads, %ld timing reads, worst align_done %ld cycles after the last beat, "
              "%ld after the last write\n",
              taps, cycle, reads, timing_reads, max_latency_beat, max_latency_write);
  std::printf("FIGURE align_cycles_from_beat %ld\n", max_latency_beat);
  std::printf("FIGURE align_cycles_from_write %ld\n", max_latency_write);
  if (failures) {
    std::printf("UNIT FAIL (%d)\n", failures);
    return 1;
  }
  std::printf("UNIT PASS\n");
  return 0;
}
