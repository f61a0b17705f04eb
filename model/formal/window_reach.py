#!/usr/bin/env python3
"""Bounded reachability of the slice's write-window occupancy.

Copies the slice's RTL into a build folder, adds covers on the write window
and the input rules that the top keeps, and runs SymbiYosys in cover mode
from reset. The SRAMs are replaced by free data, so every read value is
possible. The input rules are those of the top as seen at the slice's
ports, made looser where exact timing is not modelled:

* legs and fills only within their credits (6 and 4), a credit coming back
  in the same cycle as the slice's credit output,
* one record access at a time: a new one only after the response of the
  last, at any distance,
* nothing while the slice's reset is low.

--variant m23 applies the change of sign-off's slice mutant 23 (fills in
check 1 not counted against the window) before the covers are added.

The report lists each cover as reached, with its step, or not reached
within the depth. Unreached within the depth is no proof of
unreachability. The script fails when the run ends without a summary of
every cover.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

RTL = [
    "rtl/mqr_pkg.sv",
    "rtl/slice/risk_slice_pkg.sv",
    "rtl/lib/mqr_sram_256x128.sv",
    "rtl/lib/mqr_sram_256x64.sv",
    "rtl/slice/risk_slice_intake.sv",
    "rtl/slice/risk_slice_arbiter.sv",
    "rtl/slice/risk_slice_window.sv",
    "rtl/slice/risk_slice_check.sv",
    "rtl/slice/risk_slice.sv",
]

STUBS = """// SRAMs replaced by free read data.
module fakeram_256x128 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                        input logic [127:0] wd_in, output logic [127:0] rd_out);
  (* anyseq *) logic [127:0] free_data;
  assign rd_out = free_data;
endmodule
module fakeram_256x64 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                       input logic [63:0] wd_in, output logic [63:0] rd_out);
  (* anyseq *) logic [63:0] free_data;
  assign rd_out = free_data;
endmodule
"""

INPUT_RULES = """
`ifdef FORMAL
  // Reset held for the first six cycles, then released for good.
  logic [3:0] f_cycle = '0;
  always_ff @(posedge clk) if (f_cycle != 4'd15) f_cycle <= f_cycle + 4'd1;
  always_comb assume (rst_n == (f_cycle >= 4'd6));

  // Inputs as the top gives them: legs and fills within credits, one record access at a time.
  logic [3:0] f_leg_credits;
  logic [2:0] f_fill_credits;
  logic f_cfg_out;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_leg_credits <= 4'(LEG_CREDITS);
      f_fill_credits <= 3'(FILL_CREDITS);
      f_cfg_out <= 1'b0;
    end else begin
      f_leg_credits <= f_leg_credits - 4'(dsp_valid) + 4'(dsp_credit);
      f_fill_credits <= f_fill_credits - 3'(fil_valid) + 3'(fil_credit);
      if (cfg_req_valid) f_cfg_out <= 1'b1;
      else if (cfg_rsp_valid) f_cfg_out <= 1'b0;
    end
  end
  always_comb begin
    if (!rst_n) assume (!dsp_valid && !fil_valid && !cfg_req_valid);
    if (dsp_valid) assume (f_leg_credits != 4'd0);
    if (fil_valid) assume (f_fill_credits != 3'd0);
    if (cfg_req_valid) assume (!f_cfg_out);
  end
`endif
"""

COVERS = """
`ifdef FORMAL
  logic [2:0] f_reset_run = '0;
  always_ff @(posedge clk) begin
    if (!rst_n && f_reset_run != 3'd7) f_reset_run <= f_reset_run + 3'd1;
  end
  always_ff @(posedge clk) begin
    if (rst_n && f_reset_run >= 3'd4) begin
      slot4_allocated: cover (allocate[4]);
      slot5_allocated: cover (allocate[5]);
      four_held: cover ($countones(entry_valid) >= 4);
      five_held: cover ($countones(entry_valid) >= 5);
      six_held: cover (entry_valid == '1);
      overflow: cover (c2_writer && entry_valid == '1);
    end
  end
`endif
"""

MUTANT_23 = ("assign c1_reserve = c1_kind.leg | c1_kind.fill | (c1_kind.cfg",
             "assign c1_reserve = c1_kind.leg | (c1_kind.cfg")

COVER_NAMES = ["slot4_allocated", "slot5_allocated", "four_held", "five_held", "six_held", "overflow"]


def add_before_endmodule(path, text):
    source = path.read_text()
    index = source.rfind("endmodule")
    if index < 0:
        sys.exit(f"window_reach: no endmodule in {path}")
    path.write_text(source[:index] + text + source[index:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", choices=["design", "m23"], default="design")
    parser.add_argument("--depth", type=int, default=36)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if shutil.which("sby") is None:
        sys.exit("window_reach: sby not found")
    root = pathlib.Path(__file__).resolve().parents[2]
    out = pathlib.Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    src = out / "src"
    src.mkdir(parents=True)
    for name in RTL:
        shutil.copy(root / name, src / pathlib.Path(name).name)
    (src / "stubs.sv").write_text(STUBS)

    if args.variant == "m23":
        check = src / "risk_slice_check.sv"
        text = check.read_text()
        if text.count(MUTANT_23[0]) != 1:
            sys.exit("window_reach: the line of mutant 23 was not found once in risk_slice_check.sv")
        check.write_text(text.replace(MUTANT_23[0], MUTANT_23[1]))
    add_before_endmodule(src / "risk_slice.sv", INPUT_RULES)
    add_before_endmodule(src / "risk_slice_window.sv", COVERS)

    files = ["mqr_pkg.sv", "risk_slice_pkg.sv", "stubs.sv", "mqr_sram_256x128.sv", "mqr_sram_256x64.sv",
             "risk_slice_intake.sv", "risk_slice_arbiter.sv", "risk_slice_window.sv", "risk_slice_check.sv",
             "risk_slice.sv"]
    sby = out / "window.sby"
    sby.write_text("\n".join([
        "[options]", "mode cover", f"depth {args.depth}", "",
        "[engines]", "smtbmc yices", "",
        "[script]",
        "read_slang -D SYNTHESIS -D FORMAL " + " ".join(files) + " --top risk_slice",
        "prep -top risk_slice", "",
        "[files]"] + [f"src/{name}" for name in files]) + "\n")
    log = out / "window.log"
    with open(log, "w") as handle:
        status = subprocess.run(["sby", "-f", "window.sby"], cwd=out, stdout=handle, stderr=subprocess.STDOUT)

    reached = {}
    for line in log.read_text().splitlines():
        found = re.search(r"Reached cover statement in step (\d+) at risk_slice: u_window\.(\w+)", line)
        if found:
            reached.setdefault(found.group(2), int(found.group(1)))
    # The log's summary shortens long lists; the task's verdict file holds all of it.
    unreached = set()
    in_unreached = False
    verdicts = [out / "window" / name for name in ("PASS", "FAIL") if (out / "window" / name).exists()]
    for line in (verdicts[0].read_text().splitlines() if verdicts else []):
        if line.startswith("unreached cover statements:"):
            in_unreached = True
            continue
        if in_unreached:
            name = re.search(r"u_window\.(\w+) at ", line)
            if name:
                unreached.add(name.group(1))
            else:
                in_unreached = False
    done = re.search(r"DONE \((PASS|FAIL), rc=(\d+)\)", log.read_text())
    missing = [name for name in COVER_NAMES if name not in reached and name not in unreached]
    if done is None or missing or status.returncode not in (0, 2):
        sys.exit(f"window_reach: run incomplete (exit {status.returncode}, no verdict for {missing}); see {log}")
    report = [f"variant {args.variant}, depth {args.depth} cycles from the start of reset"]
    for name in COVER_NAMES:
        if name in reached:
            report.append(f"{name}: reached at step {reached[name]}")
        else:
            report.append(f"{name}: not reached within {args.depth} steps")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
