#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys

CONTROL_OUTPUTS = ["landmark_ready", "fetch_valid", "pixel_ready", "quad_valid", "quad_last",
                   "quad_flags", "cfg_ack", "irq"]

# Both resets are held for 16 clk_cfg cycles from time zero and checking
# starts after 8, once each reset synchronizer has asserted and the port
# flops have taken the reset.
TESTBENCH = """`timescale 1ps/1ps
module reset_xcheck_tb;
  localparam int CORE_HALF_PS = 357;
  localparam int CFG_HALF_PS = 2500;
  localparam int CHECK_FROM_PS = 8 * 2 * CFG_HALF_PS;
  localparam int RELEASE_PS = 16 * 2 * CFG_HALF_PS;
  localparam int END_PS = 56 * 2 * CFG_HALF_PS;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always #(CORE_HALF_PS) clk_core = ~clk_core;
  always #(CFG_HALF_PS) clk_cfg = ~clk_cfg;

  // IDLE INPUTS
  logic          landmark_valid = 1'b0;
  logic [31:0]   landmark_data = '0;
  logic          landmark_last = 1'b0;
  logic [1:0]    landmark_class = '0;
  logic          fetch_ready = 1'b1;
  logic          pixel_valid = 1'b0;
  logic [1023:0] pixel_data = '0;
  logic          quad_ready = 1'b1;
  logic          cfg_req = 1'b0;
  logic          cfg_write = 1'b0;
  logic [7:0]    cfg_addr = '0;
  logic [31:0]   cfg_wdata = '0;
  logic          scan_en = 1'b0;
  logic [8:0]    scan_in = '0;

  // OUTPUTS
  wire           landmark_ready;
  wire           fetch_valid;
  wire [63:0]    fetch_data;
  wire           pixel_ready;
  wire           quad_valid;
  wire [127:0]   quad_data;
  wire           quad_last;
  wire [1:0]     quad_flags;
  wire           cfg_ack;
  wire [31:0]    cfg_rdata;
  wire           irq;
  wire [8:0]     scan_out;

  ostrich_rwe dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .landmark_valid (landmark_valid),
    .landmark_ready (landmark_ready),
    .landmark_data  (landmark_data),
    .landmark_last  (landmark_last),
    .landmark_class (landmark_class),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .pixel_valid    (pixel_valid),
    .pixel_ready    (pixel_ready),
    .pixel_data     (pixel_data),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .quad_last      (quad_last),
    .quad_flags     (quad_flags),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHECK
  wire [8:0] control = {landmark_ready, fetch_valid, pixel_ready, quad_valid, quad_last,
                        quad_flags, cfg_ack, irq};
  int samples = 0;
  int unknown = 0;

  always @(negedge clk_core) begin
    if ($time >= CHECK_FROM_PS) begin
      samples++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 5) begin
          $display("UNKNOWN at %0d ps (reset %0s): landmark_ready %b fetch_valid %b pixel_ready %b quad_valid %b quad_last %b quad_flags %b cfg_ack %b irq %b",
                   $time, $time < RELEASE_PS ? "asserted" : "released", landmark_ready, fetch_valid,
                   pixel_ready, quad_valid, quad_last, quad_flags, cfg_ack, irq);
        end
      end
    end
  end

  initial begin
    #(RELEASE_PS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(END_PS - RELEASE_PS);
    if (unknown == 0 && samples > 0) begin
      $display("RESET XCHECK PASS %0d samples from %0d ps to %0d ps", samples, CHECK_FROM_PS, END_PS);
    end else begin
      $display("RESET XCHECK FAIL %0d of %0d samples unknown", unknown, samples);
    end
    $finish;
  end
endmodule
"""


def run(name, sources, arguments):
    work = os.path.join(arguments.work, name)
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(work, "reset_xcheck_tb.sv")
    with open(bench, "w") as handle:
        handle.write(TESTBENCH)
    log = os.path.join(work, "reset_xcheck.log")
    command = shlex.split(arguments.simulator) + ["reset_xcheck_tb", bench] + sources + arguments.models
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return f"{name}: simulation ran past {arguments.timeout} s (see {log})"
    except OSError as error:
        return f"{name}: simulator did not start: {error}"

    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("UNKNOWN"):
            print(f"{name}: {line}")
    verdict = next((line for line in lines if line.startswith("RESET XCHECK ")), None)
    if result.returncode != 0 or verdict is None or not verdict.startswith("RESET XCHECK PASS "):
        detail = verdict[len("RESET XCHECK FAIL "):] if verdict else f"simulator exited with {result.returncode}"
        return f"{name}: {detail} (see {log})"
    print(f"{name}: control outputs known in {verdict[len('RESET XCHECK PASS '):]}")
    return None


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL and netlists.")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL sources, package first")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist to check; may repeat")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--work", default="build/checks/reset_xcheck")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="command that takes the top module and then the sources (default: $SIMULATOR)")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    if not arguments.simulator:
        print("RESET XCHECK FAIL: no simulator command (set SIMULATOR)")
        return 1
    if not arguments.rtl and not arguments.netlist:
        print("RESET XCHECK FAIL: no RTL or netlist given")
        return 1
    missing = [path for path in arguments.rtl + arguments.netlist + arguments.models if not os.path.isfile(path)]
    if missing:
        print(f"RESET XCHECK FAIL: no file {missing[0]}")
        return 1

    designs = []
    if arguments.rtl:
        designs.append(("rtl", arguments.rtl))
    for path in arguments.netlist:
        designs.append((os.path.basename(os.path.dirname(os.path.abspath(path))) + "/" + os.path.basename(path), [path]))

    failures = [failure for name, sources in designs if (failure := run(name.replace("/", "_"), sources, arguments))]
    names = ", ".join(name for name, _ in designs)
    if failures:
        print(f"RESET XCHECK FAIL: {'; '.join(failures)}")
        return 1
    print(f"RESET XCHECK PASS: {', '.join(CONTROL_OUTPUTS)} known from reset on in {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
