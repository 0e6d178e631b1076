#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

TOP = "ostrich_rwe"
CLOCKS_AND_RESETS = ["clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n"]
DATA_OUTPUTS = {"fetch_data", "quad_data", "cfg_rdata", "scan_out"}    # every other output is a control output
READ_PORTS = {"cfg_req", "cfg_write", "cfg_addr", "cfg_ack", "cfg_rdata"}
ID_ADDRESS = 0x3F
CFG_PERIOD_PS = 5000

# Each scenario pulses both resets once, falling and rising at the given
# clk_cfg cycle, from a start with every flop unknown. In the single-reset
# scenarios the other domain is reset first and alone. A domain's control
# outputs are checked from 8 clk_cfg cycles after its reset falls, once its
# synchronizer has asserted and the port flops have taken the reset.
SCENARIOS = [
    ("both", "both resets", {"core": (0, 16), "cfg": (0, 16), "end": 56, "read_at": None, "core_held": False}),
    ("core", "core reset alone", {"cfg": (0, 16), "core": (24, 40), "end": 80, "read_at": 28, "core_held": False}),
    ("cfg", "register-port reset alone", {"core": (0, 16), "cfg": (24, 40), "end": 80, "read_at": 40,
                                          "core_held": True}),
]
CHECK_DELAY = 8

TESTBENCH = """`timescale 1ps/1ps
module reset_xcheck_tb;
  localparam int CORE_HALF_PS = 357;
  localparam int CFG_HALF_PS = @CFG_HALF@;
  localparam int CORE_LOW_PS = @CORE_LOW@;
  localparam int CORE_HIGH_PS = @CORE_HIGH@;
  localparam int CFG_LOW_PS = @CFG_LOW@;
  localparam int CFG_HIGH_PS = @CFG_HIGH@;
  localparam int CORE_CHECK_PS = @CORE_CHECK@;
  localparam int CFG_CHECK_PS = @CFG_CHECK@;
  localparam int READ_AT_PS = @READ_AT@;        // -1 for no register read
  localparam bit CORE_HELD = @CORE_HELD@;       // core outputs hold through the register-port reset
  localparam int END_PS = @END@;
  localparam logic [7:0] ID_ADDRESS = 8'h@ID_ADDRESS@;
  localparam logic [31:0] ID_VALUE = 32'h@ID_VALUE@;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = CORE_LOW_PS == 0 ? 1'b0 : 1'b1;
  logic rst_cfg_n = CFG_LOW_PS == 0 ? 1'b0 : 1'b1;

  always #(CORE_HALF_PS) clk_core = ~clk_core;
  always #(CFG_HALF_PS) clk_cfg = ~clk_cfg;

  initial begin
    #(CORE_LOW_PS);
    rst_core_n = 1'b0;
    #(CORE_HIGH_PS - CORE_LOW_PS);
    rst_core_n = 1'b1;
  end

  initial begin
    #(CFG_LOW_PS);
    rst_cfg_n = 1'b0;
    #(CFG_HIGH_PS - CFG_LOW_PS);
    rst_cfg_n = 1'b1;
  end

  // Each reset takes effect at the port flops on the fourth edge of its clock.
  int core_edges = 0;
  int cfg_edges = 0;

  always @(posedge clk_core) core_edges <= rst_core_n ? 0 : core_edges + 1;
  always @(posedge clk_cfg) cfg_edges <= rst_cfg_n ? 0 : cfg_edges + 1;

  // IDLE INPUTS
@INPUTS@

  // OUTPUTS
@OUTPUTS@

  ostrich_rwe dut (
@CONNECTIONS@
  );

  // KNOWN CONTROL OUTPUTS
  wire [@CORE_MSB@:0] core_outputs = {@CORE@};
  wire [@PORT_MSB@:0] port_outputs = {@PORT@};
  int samples = 0;
  int unknown = 0;
  int mismatches = 0;

  always @(negedge clk_core) begin
    if ($time >= CORE_CHECK_PS || $time >= CFG_CHECK_PS) begin
      samples++;
      if ($time >= CORE_CHECK_PS && $isunknown(core_outputs) ||
          $time >= CFG_CHECK_PS && $isunknown(port_outputs)) begin
        unknown++;
        if (unknown <= 5) begin
          $display("UNKNOWN at %0d ps (rst_core_n %b, rst_cfg_n %b): @CORE_FORMAT@ @PORT_FORMAT@",
                   $time, rst_core_n, rst_cfg_n, @CORE@, @PORT@);
        end
      end
    end
  end

  // VALID AND READY LOW IN RESET
  wire [@HANDSHAKE_MSB@:0] core_handshake = {@HANDSHAKE@};
  int core_busy = 0;
  int cfg_busy = 0;

  always @(negedge clk_core) begin
    if (!rst_core_n && core_edges >= 4 && core_handshake !== '0) begin
      core_busy++;
      if (++mismatches <= 5) begin
        $display("MISMATCH at %0d ps: @HANDSHAKE_FORMAT@ in the core reset", $time, @HANDSHAKE@);
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n && cfg_edges >= 4 && cfg_ack !== 1'b0) begin
      cfg_busy++;
      if (++mismatches <= 5) begin
        $display("MISMATCH at %0d ps: cfg_ack %b in the register-port reset", $time, cfg_ack);
      end
    end
  end

  // CORE UNTOUCHED BY THE REGISTER-PORT RESET
  logic [@CORE_MSB@:0] core_before;
  int core_changed = 0;

  always @(negedge rst_cfg_n) core_before = core_outputs;

  always @(negedge clk_core) begin
    if (CORE_HELD && !rst_cfg_n && $time > CFG_LOW_PS && core_outputs !== core_before) begin
      core_changed++;
      if (++mismatches <= 5) begin
        $display("MISMATCH at %0d ps: @CORE_FORMAT@ in the register-port reset, was %b",
                 $time, @CORE@, core_before);
      end
    end
  end

  // REGISTER READ OF ID
  // A read raised in the core reset must wait for the core. One raised as
  // rst_cfg_n rises is held by the host until the port leaves its reset.
  logic read_done = 1'b0;
  logic [31:0] read_data;
  int read_ack_ps = 0;
  int early_acks = 0;
  logic last_ack = 1'b0;

  always @(negedge clk_cfg) begin
    if (!rst_core_n && core_edges >= 4 && last_ack === 1'b0 && cfg_ack === 1'b1) begin
      early_acks++;
      if (++mismatches <= 5) begin
        $display("MISMATCH at %0d ps: cfg_ack rose while rst_core_n is low", $time);
      end
    end
    last_ack = cfg_ack;
  end

  initial begin
    if (READ_AT_PS >= 0) begin
      #(READ_AT_PS);
      cfg_addr = ID_ADDRESS;
      cfg_write = 1'b0;
      cfg_req = 1'b1;
      do @(negedge clk_cfg); while (cfg_ack !== 1'b1);
      read_data = cfg_rdata;
      read_ack_ps = $time;
      if (read_data !== ID_VALUE && ++mismatches <= 5) begin
        $display("MISMATCH at %0d ps: ID read as %h", $time, read_data);
      end
      cfg_req = 1'b0;
      do @(negedge clk_cfg); while (cfg_ack !== 1'b0);
      read_done = 1'b1;
    end
  end

  // VERDICT
  initial begin
    string problems;
    string detail;
    problems = "";
    #(END_PS);
    if (samples == 0) problems = {problems, "; no samples"};
    if (unknown > 0) problems = {problems, $sformatf("; %0d of %0d samples unknown", unknown, samples)};
    if (core_busy > 0) begin
      problems = {problems, $sformatf("; a valid or ready output high in %0d samples of the core reset", core_busy)};
    end
    if (cfg_busy > 0) begin
      problems = {problems, $sformatf("; cfg_ack high in %0d samples of the register-port reset", cfg_busy)};
    end
    if (core_changed > 0) begin
      problems = {problems, $sformatf("; core outputs changed in %0d samples of the register-port reset",
                                      core_changed)};
    end
    if (early_acks > 0) problems = {problems, "; cfg_ack rose while rst_core_n was low"};
    if (READ_AT_PS >= 0 && !read_done) begin
      problems = {problems, $sformatf("; the read of ID raised at %0d ps had not finished", READ_AT_PS)};
    end
    if (read_done && read_data !== ID_VALUE) problems = {problems, $sformatf("; ID read as %h", read_data)};
    if (problems == "") begin
      if (CORE_CHECK_PS == CFG_CHECK_PS) begin
        detail = $sformatf("%0d samples from %0d ps to %0d ps", samples, CORE_CHECK_PS, END_PS);
      end else begin
        detail = $sformatf("%0d samples to %0d ps, the core's from %0d ps and the register port's from %0d ps",
                           samples, END_PS, CORE_CHECK_PS, CFG_CHECK_PS);
      end
      if (CORE_HELD) detail = {detail, ", core outputs held in the register-port reset"};
      if (read_done) detail = {detail, $sformatf(", ID read at %0d ps answered at %0d ps", READ_AT_PS, read_ack_ps)};
      $display("RESET XCHECK PASS %0s", detail);
    end else begin
      $display("RESET XCHECK FAIL %0s", problems.substr(2, problems.len() - 1));
    end
    $finish;
  end
endmodule
"""


class PortError(Exception):
    pass


# PORTS
DECLARATION = re.compile(r"^\s*(input|output|inout)\b(.*)$")
PORT_DECLARATION = re.compile(r"^\s*(?:wire\s+|logic\s+|reg\s+)?(?:signed\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                              r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*[,;]?\s*(?://.*)?$")


def read_ports(path):
    """Directions and widths of the top's ports, from an ANSI RTL header or a netlist's declarations."""
    ports = []
    inside = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not inside:
                inside = re.match(rf"\s*module\s+{TOP}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = DECLARATION.match(line)
            if not match:
                continue
            declaration = PORT_DECLARATION.match(match.group(2))
            if not declaration:
                raise PortError(f"cannot read the port declaration at {path}:{number}: {line.strip()}")
            msb, lsb, names = declaration.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports += [(match.group(1), width, name.strip()) for name in names.split(",")]
    if not inside:
        raise PortError(f"no module {TOP} in {path}")
    if not ports:
        raise PortError(f"no ports declared in module {TOP} of {path}")
    return ports


def testbench(ports, scenario, expected_id):
    names = {name for _, _, name in ports}
    missing = [name for name in CLOCKS_AND_RESETS + sorted(READ_PORTS) if name not in names]
    if missing:
        raise PortError(f"module {TOP} has no port {', '.join(missing)}")

    def declaration(kind, width, name):
        return f"  {kind} {f'[{width - 1}:0] ' if width > 1 else ''}{name}"

    inputs = [declaration("logic", width, name) + (" = '1;" if name.endswith("_ready") else " = '0;")
              for direction, width, name in ports if direction == "input" and name not in CLOCKS_AND_RESETS]
    outputs = [declaration("wire", width, name) + ";" for direction, width, name in ports if direction != "input"]
    connections = ",\n".join(f"    .{name} ({name})" for _, _, name in ports)
    control = [(width, name) for direction, width, name in ports if direction == "output" and name not in DATA_OUTPUTS]
    core = [(width, name) for width, name in control if not name.startswith("cfg_")]
    port = [(width, name) for width, name in control if name.startswith("cfg_")]
    handshake = [(width, name) for width, name in core if name.endswith(("_valid", "_ready"))]
    if not handshake:
        raise PortError(f"module {TOP} has no valid or ready output")

    def group(signals):
        return (str(sum(width for width, _ in signals) - 1), ", ".join(name for _, name in signals),
                " ".join(f"{name} %b" for _, name in signals))

    low_core, high_core = (CFG_PERIOD_PS * cycles for cycles in scenario["core"])
    low_cfg, high_cfg = (CFG_PERIOD_PS * cycles for cycles in scenario["cfg"])
    read_at = -1 if scenario["read_at"] is None else CFG_PERIOD_PS * scenario["read_at"]
    values = {
        "CFG_HALF": str(CFG_PERIOD_PS // 2), "CORE_LOW": str(low_core), "CORE_HIGH": str(high_core),
        "CFG_LOW": str(low_cfg), "CFG_HIGH": str(high_cfg),
        "CORE_CHECK": str(low_core + CFG_PERIOD_PS * CHECK_DELAY),
        "CFG_CHECK": str(low_cfg + CFG_PERIOD_PS * CHECK_DELAY), "END": str(CFG_PERIOD_PS * scenario["end"]),
        "READ_AT": str(read_at), "CORE_HELD": "1" if scenario["core_held"] else "0",
        "ID_ADDRESS": f"{ID_ADDRESS:02x}", "ID_VALUE": f"{expected_id:08x}",
        "INPUTS": "\n".join(inputs), "OUTPUTS": "\n".join(outputs), "CONNECTIONS": connections,
    }
    for key, signals in (("HANDSHAKE", handshake), ("CORE", core), ("PORT", port)):
        values[f"{key}_MSB"], values[key], values[f"{key}_FORMAT"] = group(signals)
    text = TESTBENCH
    for key in values:
        text = text.replace(f"@{key}@", values[key])
    return text, [name for _, name in core + port]


# SIMULATION
def run(name, directory, label, sources, bench, arguments):
    work = os.path.join(arguments.work, name.replace("/", "_"), directory)
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "reset_xcheck_tb.sv")
    with open(path, "w") as handle:
        handle.write(bench)
    log = os.path.join(work, "reset_xcheck.log")
    command = shlex.split(arguments.simulator) + ["reset_xcheck_tb", path] + sources + arguments.models
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return f"simulation ran past {arguments.timeout} s (see {log})"
    except OSError as error:
        return f"simulator did not start: {error}"

    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("UNKNOWN", "MISMATCH")):
            print(f"{name}, {label}: {line}")
    verdict = next((line for line in lines if line.startswith("RESET XCHECK ")), None)
    if result.returncode != 0 or verdict is None or not verdict.startswith("RESET XCHECK PASS "):
        detail = verdict[len("RESET XCHECK FAIL "):] if verdict else f"simulator exited with {result.returncode}"
        return f"{detail} (see {log})"
    print(f"{name}, {label}: control outputs known in {verdict[len('RESET XCHECK PASS '):]}")
    return None


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL and netlists.")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL sources, package first")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist to check; may repeat")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--work", default="build/checks/reset_xcheck")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="command that takes the top module and then the sources (default: $SIMULATOR)")
    parser.add_argument("--expected-id", required=True,
                        help="value that a read of ID must return in the design checked, such as 0x52574501")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    # The ID differs between releases, so it is given for the design checked.
    try:
        expected_id = int(arguments.expected_id, 0)
    except ValueError:
        expected_id = -1
    if not 0 <= expected_id < 1 << 32:
        print(f"RESET XCHECK FAIL: expected ID {arguments.expected_id} is no 32-bit number")
        return 1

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

    # The ports come from the RTL top, or from the first netlist without RTL.
    tops = [path for path in arguments.rtl if re.search(rf"^\s*module\s+{TOP}\b", open(path).read(), re.MULTILINE)]
    if arguments.rtl and not tops:
        print(f"RESET XCHECK FAIL: no module {TOP} in the RTL")
        return 1
    try:
        ports = read_ports(tops[0] if tops else arguments.netlist[0])
        benches = [(label, *testbench(ports, scenario, expected_id)) for _, label, scenario in SCENARIOS]
    except (OSError, PortError) as error:
        print(f"RESET XCHECK FAIL: {error}")
        return 1

    designs = []
    if arguments.rtl:
        designs.append(("rtl", arguments.rtl))
    for path in arguments.netlist:
        designs.append((os.path.basename(os.path.dirname(os.path.abspath(path))) + "/" + os.path.basename(path), [path]))

    failures = []
    for name, sources in designs:
        for (directory, label, _), (_, bench, control) in zip(SCENARIOS, benches):
            failure = run(name, directory, label, sources, bench, arguments)
            if failure:
                failures.append(f"{name}, {label}: {failure}")
    names = ", ".join(name for name, _ in designs)
    if failures:
        print(f"RESET XCHECK FAIL: {'; '.join(failures)}")
        return 1
    print(f"RESET XCHECK PASS: {', '.join(benches[0][2])} known after both resets and after each alone "
          f"in {names}, ID read as 0x{expected_id:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
