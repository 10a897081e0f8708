// ============================================================================
// tb_cal_ctrl.cpp  Directed tests of the calibration sequence
// ============================================================================

#include <cstdio>
#include <deque>
#include <memory>
#include <string>

#include "Vhdc_cal_ctrl.h"
#include "verilated.h"

namespace {

Vhdc_cal_ctrl* dut = nullptr;
long cycles = 0;
int passed = 0;
int failed = 0;
int invariant_errors = 0;

// Level seen by a remote side two cycles later
struct Delay {
  std::deque<int> line = std::deque<int>(2, 0);
  int push(int value) {
    line.push_back(value);
    const int out = line.front();
    line.pop_front();
    return out;
  }
};

// Capture writer: arms on request, done 60 cycles later
struct Writer {
  Delay req;
  int state = 0;
  int count = 0;
  bool cleared = false;
  void step(int cap_req) {
    const int seen = req.push(cap_req);
    if (cleared) {
      state = 0;
      return;
    }
    if (state == 0 && seen) {
      state = 1;
      count = 0;
    } else if (state == 1 && !seen) {
      state = 0;
    } else if (state == 1 && ++count == 60) {
      state = 2;
      dones++;
    } else if (state == 2 && !seen) {
      state = 0;
    }
  }
  int dones = 0;
  int busy() const { return state != 0; }
  int done() const { return state == 2; }
};

// Four-phase acknowledge with a delay
struct Acker {
  Delay req;
  int ack = 0;
  int events = 0;
  void step(int request) {
    const int seen = req.push(request);
    if (seen && !ack) {
      events++;
    }
    ack = seen;
  }
};

// Unit: busy for a fixed time after start, then a done pulse
struct Unit {
  int remaining = 0;
  int done = 0;
  int starts = 0;
  void step(int start, int abort, int length) {
    done = 0;
    if (abort) {
      remaining = 0;
    } else if (start) {
      remaining = length;
      starts++;
    } else if (remaining > 0 && --remaining == 0) {
      done = 1;
    }
  }
};

Writer writer;
Acker store_snap;
Acker store_commit;
Unit measure;
Unit normal;
Unit solve;
int aborts = 0;
int abort_reports = 0;
int abort_level = 0;

void tick() {
  dut->cap_busy = writer.busy();
  dut->cap_done = writer.done();
  dut->snap_ack = store_snap.ack;
  dut->commit_ack = store_commit.ack;
  dut->measure_busy = measure.remaining > 0;
  dut->measure_done = measure.done;
  dut->normal_busy = normal.remaining > 0;
  dut->normal_done = normal.done;
  dut->solve_busy = solve.remaining > 0;
  dut->solve_done = solve.done;
  dut->eval();

  // Acknowledge only with the capture and the units quiet
  if (dut->cal_stop_ack && (dut->cap_req || writer.busy() || writer.done() ||
                            measure.remaining || normal.remaining || solve.remaining)) {
    if (invariant_errors++ < 5) {
      std::printf("  cycle %ld: stop acknowledged while not quiet\n", cycles);
    }
  }

  const int cap_req = dut->cap_req;
  const int snap_req = dut->snap_req;
  const int commit_req = dut->commit_req;
  const int m_start = dut->measure_start;
  const int n_start = dut->normal_start;
  const int s_start = dut->solve_start;
  const int abort = dut->unit_abort;
  aborts += abort;
  abort_reports += dut->cal_abort_event && !abort_level;
  abort_level = dut->cal_abort_event;

  dut->clk = 1;
  dut->eval();
  dut->clk = 0;
  dut->eval();
  cycles++;

  // A new request never meets a busy or done writer
  if (dut->cap_req && !cap_req && (writer.busy() || writer.done())) {
    if (invariant_errors++ < 5) {
      std::printf("  cycle %ld: capture request while writer busy or done\n", cycles);
    }
  }

  writer.step(cap_req);
  store_snap.step(snap_req);
  store_commit.step(commit_req);
  measure.step(m_start, abort, 40);
  normal.step(n_start, abort, 30);
  solve.step(s_start, abort, 50);
}

void check(bool condition, const std::string& name) {
  std::printf("%s %s\n", condition ? "PASS" : "FAIL", name.c_str());
  condition ? passed++ : failed++;
}

template <typename F>
bool run_until(F condition, int limit) {
  for (int i = 0; i < limit; i++) {
    if (condition()) {
      return true;
    }
    tick();
  }
  return condition();
}

void reset() {
  dut->rst_n = 0;
  tick();
  tick();
  dut->rst_n = 1;
  tick();
}

}  // namespace

int main() {
  auto context = std::make_unique<VerilatedContext>();
  dut = new Vhdc_cal_ctrl{context.get()};
  dut->tone_bin_cfg = 37;
  dut->mu_shift_cfg = 0;
  reset();

  // Whole iteration
  dut->cal_run = 1;
  bool ok = run_until([] { return store_commit.events == 1; }, 2000);
  check(ok && measure.starts == 1 && normal.starts == 1 && solve.starts == 1 &&
            store_snap.events == 1 && dut->tone_bin == 37,
        "one iteration: snapshot, capture, measure, normal, solve, commit");

  // Stop during capture waits for the capture
  run_until([] { return dut->cap_req == 1; }, 2000);
  dut->cal_stop_req = 1;
  ok = run_until([] { return dut->cal_stop_ack == 1; }, 2000);
  check(ok && writer.dones == 2 && measure.starts == 1,
        "stop during capture: acknowledge at the boundary after the capture");
  for (int i = 0; i < 50; i++) {
    tick();
  }
  check(dut->cal_stop_ack && measure.remaining == 0 && normal.starts == 1,
        "stop: nothing advances while paused");
  dut->cal_stop_req = 0;
  ok = run_until([] { return store_commit.events == 2; }, 2000);
  check(ok && !dut->cal_stop_ack, "stop released: iteration resumes and commits");

  // Sample clock stop mid-capture (case 1)
  run_until([] { return writer.state == 1; }, 2000);
  int reports = abort_reports;
  const int commits = store_commit.events;
  writer.cleared = true;
  dut->smp_stop_seen = 1;
  tick();
  tick();
  dut->cal_stop_req = 1;
  ok = run_until([] { return dut->cal_stop_ack == 1; }, 200);
  check(ok && abort_reports != reports && !dut->cal_active,
        "sample clock stop in capture: abort, then stop acknowledged");
  dut->cal_stop_req = 0;
  run_until([] { return dut->cal_stop_ack == 0; }, 50);
  for (int i = 0; i < 100; i++) {
    tick();
  }
  check(!dut->cal_active && store_commit.events == commits, "no start while the stop flag is set");
  writer.cleared = false;
  dut->smp_stop_seen = 0;
  ok = run_until([=] { return store_commit.events == commits + 1; }, 2000);
  check(ok, "restart after the flag clears");

  // Register reset during solve (case 2)
  run_until([] { return solve.remaining > 0; }, 2000);
  reports = abort_reports;
  const int commits_2 = store_commit.events;
  const int aborts_2 = aborts;
  dut->reg_reset_seen = 1;
  tick();
  tick();
  dut->reg_reset_seen = 0;
  tick();
  check(abort_reports != reports && aborts == aborts_2 + 1 && solve.remaining == 0 &&
            !dut->commit_req,
        "register reset in solve: abort pulse, no commit request");
  ok = run_until([=] { return store_commit.events == commits_2 + 1; }, 2000);
  check(ok && store_snap.events > 0, "next iteration after register reset commits");

  // Sample reset: aborts in capture, not after it
  run_until([] { return writer.state == 1; }, 2000);
  reports = abort_reports;
  dut->smp_reset_seen = 1;
  tick();
  tick();
  dut->smp_reset_seen = 0;
  tick();
  check(abort_reports != reports, "sample reset during capture aborts");
  run_until([] { return normal.remaining > 0; }, 2000);
  reports = abort_reports;
  dut->smp_reset_seen = 1;
  tick();
  tick();
  dut->smp_reset_seen = 0;
  ok = run_until([] { return solve.starts > 0 && solve.remaining > 0; }, 200);
  check(ok && abort_reports == reports, "sample reset after capture does not abort");

  // Calibration reset with the writer done: old done never taken (case 4)
  run_until([] { return writer.done() == 1; }, 4000);
  const int measures = measure.starts;
  dut->rst_n = 0;
  tick();
  dut->rst_n = 1;
  ok = run_until([=] { return measure.starts == measures + 1; }, 3000);
  check(ok && invariant_errors == 0, "calibration reset at capture done: new capture before measure");

  // Stop request in idle
  dut->cal_run = 0;
  run_until([] { return dut->cal_active == 0; }, 3000);
  dut->cal_stop_req = 1;
  ok = run_until([] { return dut->cal_stop_ack == 1; }, 20);
  dut->cal_stop_req = 0;
  ok = ok && run_until([] { return dut->cal_stop_ack == 0; }, 20);
  check(ok, "stop handshake in idle");

  check(invariant_errors == 0, "acknowledge and capture request rules held in every cycle");

  std::printf("%d passed, %d failed\n", passed, failed);
  dut->final();
  delete dut;
  std::fflush(stdout);
  return failed == 0 ? 0 : 1;
}
