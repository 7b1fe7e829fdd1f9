#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

import numpy as np

import bcr_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CYCLE_NS = 12.5
LATENCY = 144                                  # cycles from the last clk_core edge at or before t_s
BIT_CYCLES = 32
LOCK_POINT = 33.89                             # nominal t_s - t_b behind the front end


# CAPTURE
# A copy of the testbench, with lines added by exact text, records the front-end sweep of
# test=front_end: the ADC code of every clk_adc edge, each point's core release, every
# trigger with the middle of its K28.1's last bit, and the timing unit's state at each
# on-time strobe. A line that no longer matches stops the capture.

CAPTURE_EDITS = [
    (True, "  localparam real DRIVE_NS        = 2.0;   // inputs change this long after their clock edge\n",
     """  int    capture_fd = 0;
  real   capture_noise = 1.0;
  int    capture_slide = -1;
  int    capture_slip = -1;
  string capture_path;
  initial begin
    void'($value$plusargs("noise_scale=%f", capture_noise));
    void'($value$plusargs("slide_groups=%d", capture_slide));
    void'($value$plusargs("slip_bits=%d", capture_slip));
  end
"""),
    (False, """    if (ref_valid && adc_rise) begin
      if (adc_pos < ADC_MAX)""",
     """    if (ref_valid && adc_rise && capture_fd != 0)
      $fdisplay(capture_fd, "A %0d %0d", pass_of(cycle), adc_data);
"""),
    (True, """  always @(negedge clk_core) begin
    if (started)
      watch_core_outputs();
  end
""",
     """
  always @(negedge clk_core) begin
    if (capture_fd != 0 && ref_valid && rst_core_n === 1'b1 && dut.u_timing.interp_valid === 1'b1 && dut.u_timing.interp_on_time === 1'b1)
      $fdisplay(capture_fd, "S %0d %0d %0d %0d", cycle - ref_origin, $signed(dut.u_timing.interp),
                $signed(dut.u_timing.reference_offset), dut.u_timing.delay_pending);
  end
"""),
    (True, """    far_noise_state = 32'h2545_F491;
""",
     """    void'($value$plusargs("noise_seed=%h", far_noise_state));
"""),
    (True, """    latency = (t_trig - centre) / core_period;
    count = int'($ceil(latency - 1.0e-6));
""",
     """    if (capture_fd != 0)
      $fdisplay(capture_fd, "T %0d %0.6f %0d %s", cycle - ref_origin, centre, count, r >= 0 ? row_label[r] : "-");
"""),
    (False, """    measured = bit_phase(first_edge_ns);
    lock_phase = measured + REF_LOCK - $floor(measured + REF_LOCK);
""",
     """    if (capture_fd != 0)
      $fdisplay(capture_fd, "R %0.6f %s", first_edge_ns, name);
"""),
    (False, """    filtered_sent = 0;
    start_dut();
""",
     """    if ($value$plusargs("capture=%s", capture_path))
      capture_fd = $fopen(capture_path, "w");
"""),
    (False, """    ppm_list = '{-200.0, 200.0};
    for (int i = 0; i < 2; i++) begin
      watchdog_deadline = $realtime + 8.0e6;
""",
     """    if (capture_fd != 0)
      $fclose(capture_fd);
    capture_fd = 0;
"""),
]

# Substitutions for the variants: noise amplitude, K28.5 after the slip, slip length
CAPTURE_SUBSTITUTIONS = [
    ("      noise = front_end_noise(t, FAR_NOISE * far_gauss());",
     "      noise = front_end_noise(t, capture_noise * FAR_NOISE * far_gauss());"),
    ("    far_slip(1 + (k + 2 * r) % 9);\n    start = far_end_slot;\n    wait_until_ns(far_centre(start) + FILTERED_SLIDE * 10.0 * far_bit_ns);",
     "    far_slip(capture_slip >= 0 ? capture_slip : 1 + (k + 2 * r) % 9);\n    start = far_end_slot;\n"
     "    wait_until_ns(far_centre(start) + (capture_slide >= 0 ? capture_slide : FILTERED_SLIDE) * 10.0 * far_bit_ns);"),
]


def edit_bench(text):
    for after, anchor, added in CAPTURE_EDITS:
        if text.count(anchor) != 1:
            sys.exit("capture: testbench line not found once:\n" + anchor)
        text = text.replace(anchor, anchor + added if after else added + anchor)
    for old, new in CAPTURE_SUBSTITUTIONS:
        if text.count(old) != 1:
            sys.exit("capture: testbench line not found once:\n" + old)
        text = text.replace(old, new)
    return text


def build_capture_bench(folder, jobs):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = os.path.join(folder, "tb")
    shutil.rmtree(bench, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "tb"), bench)
    path = os.path.join(bench, "bcr_tb.sv")
    with open(path) as source:
        text = edit_bench(source.read())
    with open(path, "w") as target:
        target.write(text)

    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sources = ([os.path.join(ROOT, f) for f in design["files"]] +
               [os.path.join(bench, os.path.basename(f)) for f in design["bench"]["files"]])
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "-j", str(jobs), "--build-jobs", str(jobs), "--top-module", design["bench"]["top"],
               "-Mdir", os.path.join(folder, "obj"), "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "-v", os.path.join(kit, "primitives.v"), "-v", os.path.join(kit, "sky130_fd_sc_hd.v"),
               os.path.join(bench, "models", "sky130_sram_1kbyte_1rw1r_32x256_8.sv")] + sources
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT):
            sys.exit("capture: build failed, see %s/build.log" % folder)
    return os.path.join(folder, "obj", "V" + design["bench"]["top"])


def capture(args):
    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    binary = os.path.join(folder, "obj", "Vbcr_tb")
    if args.rebuild or not os.path.exists(binary):
        binary = build_capture_bench(folder, args.jobs)
    period = json.load(open(os.path.join(ROOT, "design.json")))["clocks"][0]["period_ns"]
    path = os.path.join(folder, args.name + ".txt")
    plusargs = ["+test=front_end", "+period_ns=%s" % period, "+cases=" + os.path.join(ROOT, "tests/cases"),
                "+capture=" + path, "+noise_scale=%g" % args.noise_scale]
    if args.noise_seed is not None:
        plusargs.append("+noise_seed=%s" % args.noise_seed)
    if args.slide_groups is not None:
        plusargs.append("+slide_groups=%d" % args.slide_groups)
    if args.slip_bits is not None:
        plusargs.append("+slip_bits=%d" % args.slip_bits)
    with open(os.path.join(folder, args.name + ".log"), "w") as log:
        subprocess.call([binary] + plusargs, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        sys.exit("capture: nothing recorded, see %s/%s.log" % (folder, args.name))
    print(path)


# REPLAY

class Segment:
    """What the testbench recorded from one core reset to the next."""

    def __init__(self):
        self.codes = []
        self.name = None
        self.first_edge_ns = None
        self.triggers = []                     # (cycle, t_b in ns, count, row)
        self.strobes = []                      # (cycle, interpolant, reference offset, delay)


def read_capture(path):
    segments = []
    segment = None
    for text in open(path):
        fields = text.split()
        if not fields:
            continue
        if fields[0] == "A":
            if int(fields[1]) == 0:
                segment = Segment()
                segments.append(segment)
            if int(fields[1]) != len(segment.codes):
                sys.exit("%s: ADC sample of pass %s out of order" % (path, fields[1]))
            segment.codes.append(int(fields[2]))
        elif fields[0] == "R":
            segment.first_edge_ns = float(fields[1])
            segment.name = " ".join(fields[2:])
        elif fields[0] == "T":
            segment.triggers.append((int(fields[1]), float(fields[2]), int(fields[3]), " ".join(fields[4:])))
        elif fields[0] == "S":
            segment.strobes.append(tuple(int(v) for v in fields[1:5]))
    return [s for s in segments if s.name is not None]


class Recovery(bcr_model.TimingRecovery):
    """Timing recovery that keeps the reference of every on-time interpolant, with a chosen
    reference gain and, for a study, the integrator cleared at one bit."""

    def __init__(self, settings, gain, clear_at):
        super().__init__(settings)
        self.gain = gain
        self.clear_at = clear_at
        self.records = []

    def reference(self):
        saved = bcr_model.REFERENCE_GAIN
        bcr_model.REFERENCE_GAIN = self.gain
        try:
            super().reference()
        finally:
            bcr_model.REFERENCE_GAIN = saved

    def interpolate(self, first):
        on_time = self.count & 1
        instant = first * bcr_model.ONE + self.phase_register
        result = super().interpolate(first)
        if on_time:
            reference = (instant + self.reference_offset) / 2.0 ** 20 + 8.0
            self.records.append((result[0], result[1], self.reference_offset, self.trigger_delay, reference,
                                 self.integrator))
        return result

    def on_time(self, y):
        if self.count // 2 == self.clear_at:
            self.integrator = 0
        return super().on_time(y)


def replay(segment, gain=bcr_model.REFERENCE_GAIN, clear_at=None):
    codes = np.array(segment.codes + [512] * 64, dtype=np.int64)
    receiver = bcr_model.Receiver()
    receiver.timing = Recovery(receiver.settings, gain, clear_at)
    receiver.run(np.zeros(16 * len(codes), dtype=np.int64), codes)
    return receiver


def compare(segment, receiver):
    faults = []
    bench_triggers = [t[0] for t in segment.triggers]
    if receiver.framer.triggers != bench_triggers:
        faults.append("triggers: simulation %s, model %s" % (bench_triggers, receiver.framer.triggers))
    model = [record[:4] for record in receiver.timing.records]
    if len(model) < len(segment.strobes):
        faults.append("on-time strobes: simulation %d, model %d" % (len(segment.strobes), len(model)))
    for index, (seen, expected) in enumerate(zip(segment.strobes, model)):
        if seen != expected:
            faults.append("on-time strobe %d: simulation %s, model %s" % (index, seen, expected))
            break
    return faults


def reference_errors(segment, receiver):
    """For each K28.1, e = t_s - t_b - L, with t_s one bit before the deciding interpolant's
    reference, so that the trigger comes LATENCY cycles after the last edge at or before t_s."""
    records = receiver.timing.records
    rows = []
    for cycle, centre_ns, count, row in segment.triggers:
        t_b = (centre_ns - segment.first_edge_ns) / CYCLE_NS + 8.0
        deciding = min(records, key=lambda r: abs(r[4] - BIT_CYCLES - t_b - LOCK_POINT))
        t_s = deciding[4] - BIT_CYCLES
        rows.append((row, cycle, count, t_b, t_s, t_s - t_b - LOCK_POINT, deciding[5]))
    return rows


def replay_command(args):
    segments = [s for s in read_capture(args.capture) if args.row is None or args.row in s.name]
    if not segments:
        sys.exit("no point matches")
    exact = args.gain == bcr_model.REFERENCE_GAIN and args.clear_at is None
    differing = 0
    every = []
    for segment in segments:
        receiver = replay(segment, args.gain, args.clear_at)
        if exact:
            faults = compare(segment, receiver)
            verdict = "MISMATCH" if faults else "equal: %d triggers, %d on-time strobes" % (
                len(segment.triggers), len(segment.strobes))
        else:
            faults = []
            verdict = "changed model, not compared"
        differing += bool(faults)
        print("%-30s %5d passes  %s" % (segment.name, len(segment.codes), verdict))
        for fault in faults:
            print("  " + fault)
        for row, cycle, count, t_b, t_s, error, integrator in reference_errors(segment, receiver):
            every.append(error)
            kind = row.split()[-1]
            print("  %-5s trigger %6d  count %d  t_b %10.3f  t_s %10.3f  e %+.3f  I %+.1f ppm" % (
                kind, cycle, count, t_b, t_s, error, (integrator >> 8) / 2.0 ** 24 * 1e6))
    print("e over %d triggers: %+.3f to %+.3f cycle, %d outside the bound of %.2f" % (
        len(every), min(every), max(every), sum(abs(e) > args.bound for e in every), args.bound))
    if differing:
        sys.exit("%d of %d points differ" % (differing, len(segments)))


def main():
    parser = argparse.ArgumentParser(description="Replay the testbench's front-end sweep in the model.")
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("capture", help="build the capturing testbench and run test=front_end")
    make.add_argument("--out", required=True, help="folder for the build and the captures")
    make.add_argument("--name", default="capture")
    make.add_argument("--jobs", type=int, default=2)
    make.add_argument("--rebuild", action="store_true")
    make.add_argument("--noise-scale", type=float, default=1.0)
    make.add_argument("--noise-seed", help="first state of the noise generator, hex")
    make.add_argument("--slide-groups", type=int, help="K28.5 time after a slip, code groups (20)")
    make.add_argument("--slip-bits", type=int, help="bits slipped at every point")
    make.set_defaults(run=capture)

    use = commands.add_parser("replay", help="run the model on a capture and compare")
    use.add_argument("capture")
    use.add_argument("--row", help="text in the names of the points to replay")
    use.add_argument("--gain", type=int, default=bcr_model.REFERENCE_GAIN, help="reference gain 2^-GAIN")
    use.add_argument("--clear-at", type=int, help="clear the integrator at this on-time bit")
    use.add_argument("--bound", type=float, default=0.45, help="bound on |e| at 0 ppm, cycles")
    use.set_defaults(run=replay_command)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
