// ============================================================================
// tb_solver.cpp  hdc_solver against the model's staging sets
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vhdc_solver.h"
#include "verilated.h"

namespace {

constexpr int kLanes = 8;
constexpr int kTimeout = 200000;

Vhdc_solver* dut = nullptr;
uint64_t terms_memory[256];
uint64_t read_stage = 0;
long cycles = 0;

// Terms macro with its output register: data valid two cycles after enable
void tick() {
  // Inputs set since the last edge reach the gate latches while clk is low
  dut->eval();
  const bool enable = dut->term_rd_enable;
  const unsigned addr = dut->term_rd_addr;
  const uint64_t macro_out = enable ? terms_memory[addr] : read_stage;
  dut->clk = 1;
  dut->root_clk = 1;
  dut->eval();
  dut->term_rd_data = read_stage;
  read_stage = macro_out;
  dut->clk = 0;
  dut->root_clk = 0;
  dut->eval();
  cycles++;
}

uint32_t get_coef(int index) {
  uint32_t value = 0;
  for (int b = 0; b < 18; b++) {
    const int bit = index * 18 + b;
    value |= ((dut->staging[bit / 32] >> (bit % 32)) & 1u) << b;
  }
  return value;
}

void set_store(int index, uint32_t value) {
  for (int b = 0; b < 18; b++) {
    const int bit = index * 18 + b;
    const uint32_t mask = 1u << (bit % 32);
    if ((value >> b) & 1u) {
      dut->store_bus[bit / 32] |= mask;
    } else {
      dut->store_bus[bit / 32] &= ~mask;
    }
  }
}

bool read_hex_line(std::istream& in, size_t count, std::vector<uint64_t>& out) {
  std::string line;
  if (!std::getline(in, line)) {
    return false;
  }
  std::istringstream fields(line);
  std::string field;
  out.clear();
  while (fields >> field) {
    out.push_back(std::stoull(field, nullptr, 16));
  }
  return out.size() == count;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::printf("usage: tb_solver VECTORS\n");
    return 2;
  }
  std::ifstream in(argv[1]);
  int order = 0;
  int case_count = 0;
  if (!(in >> order >> case_count) || case_count <= 0) {
    std::printf("ERROR: cannot read %s\n", argv[1]);
    return 2;
  }
  std::string rest;
  std::getline(in, rest);
  const int size = order - 1;
  const int term_count = size * (size + 1) / 2 + size;
  if (static_cast<int>(sizeof(dut->staging)) * 8 < kLanes * size * 18) {
    std::printf("ERROR: vectors for ORDER %d do not fit this build\n", order);
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  dut = new Vhdc_solver{context.get()};
  // The solver stands alone, so its unit clock runs and the group gates
  // take their own enables
  dut->clk = 0;
  dut->root_clk = 0;
  dut->unit_enable = 1;
  dut->test_enable = 0;
  dut->rst_n = 0;
  dut->eval();
  tick();
  tick();
  dut->rst_n = 1;
  tick();

  int passed = 0;
  int failed = 0;
  for (int c = 0; c < case_count; c++) {
    std::string header;
    std::getline(in, header);
    std::istringstream head(header);
    std::string tag;
    int mu_shift = -1;
    std::string name;
    head >> tag >> mu_shift >> name;
    std::vector<uint64_t> store;
    std::vector<uint64_t> terms;
    std::vector<uint64_t> expect;
    if (tag != "case" || mu_shift < 0 ||
        !read_hex_line(in, kLanes * size, store) ||
        !read_hex_line(in, kLanes * term_count, terms) ||
        !read_hex_line(in, kLanes * size, expect)) {
      std::printf("ERROR: malformed case %d in %s\n", c, argv[1]);
      return 2;
    }

    for (int lane = 0; lane < kLanes; lane++) {
      for (int t = 0; t < term_count; t++) {
        terms_memory[lane * 32 + t] = terms[lane * term_count + t];
      }
    }
    for (int i = 0; i < kLanes * size; i++) {
      set_store(i, static_cast<uint32_t>(store[i]));
    }
    dut->mu_shift = mu_shift;
    dut->snap_load = 1;
    tick();
    dut->snap_load = 0;
    dut->start = 1;
    tick();
    dut->start = 0;
    const long begin = cycles;
    bool finished = false;
    while (cycles - begin < kTimeout) {
      tick();
      if (dut->done) {
        finished = true;
        break;
      }
    }
    int mismatches = 0;
    for (int i = 0; i < kLanes * size && finished; i++) {
      const uint32_t got = get_coef(i);
      if (got != expect[i]) {
        if (mismatches < 6) {
          std::printf("  lane %d c%d: got %05x expected %05llx\n", i / size, i % size + 2, got,
                      static_cast<unsigned long long>(expect[i]));
        }
        mismatches++;
      }
    }
    const bool ok = finished && mismatches == 0;
    std::printf("%s ORDER %d %s: %ld cycles%s\n", ok ? "PASS" : "FAIL", order, name.c_str(),
                cycles - begin, finished ? "" : " (no done)");
    if (ok) {
      passed++;
    } else {
      failed++;
    }
    tick();
  }

  // Abort mid-solve returns to idle with the read port off
  dut->start = 1;
  tick();
  dut->start = 0;
  for (int i = 0; i < 300; i++) {
    tick();
  }
  dut->__SYM__abort = 1;
  tick();
  dut->__SYM__abort = 0;
  tick();
  tick();
  tick();
  const bool abort_ok = !dut->busy && !dut->term_rd_enable;
  std::printf("%s ORDER %d abort mid-solve\n", abort_ok ? "PASS" : "FAIL", order);
  abort_ok ? passed++ : failed++;

  std::printf("%d passed, %d failed\n", passed, failed);
  dut->final();
  delete dut;
  std::fflush(stdout);
  return failed == 0 ? 0 : 1;
}
