#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

# The import below would otherwise leave a bytecode folder in the source tree.
sys.dont_write_bytecode = True

from window_reach import MUTANT_23, RTL, STUBS, INPUT_RULES, add_before_endmodule

PROOF = """
`ifdef FORMAL
  // WINDOW OBLIGATIONS
  // The total counts a fill in check 1 also where mutant 23's arbiter does not. window_total
  // closes the induction, and reset_held keeps it from starting at cycle 6 with the slice's
  // reset register high, which no run from reset can show.
  logic f_checked;
  logic [3:0] f_window_total;

  assign f_checked = (f_cycle >= 4'd7);
  assign f_window_total = 4'(a_reserve) + 4'(b_reserve) + 4'(r_reserve) + 4'(c1_reserve | c1_kind.fill)
                        + 4'(c2_writer) + 4'($countones(window_occupied));

  always_comb begin
@RESET@    if (f_checked) begin
      no_overflow: assert (!(c2_writer && window_occupied == '1));
@INVARIANTS@    end
  end
`endif
"""

INVARIANT_TEXT = {
    "reset_held": "    if (f_cycle != 4'd0 && f_cycle <= 4'd6) begin\n      reset_held: assert (!reset_n);\n    end\n",
    "window_total": "      window_total: assert (f_window_total <= 4'd@TOTAL@);\n",
}

TOTAL_COVER = """
`ifdef FORMAL
  // TOTAL AT ITS BOUND
  logic [3:0] f_cover_total;

  assign f_cover_total = 4'(a_reserve) + 4'(b_reserve) + 4'(r_reserve) + 4'(c1_reserve | c1_kind.fill)
                       + 4'(c2_writer) + 4'($countones(window_occupied));

  always_comb begin
    if (f_cycle >= 4'd7) begin
      total_at_bound: cover (f_cover_total == 4'd@TOTAL@);
    end
  end
`endif
"""

INVARIANTS = ["reset_held", "window_total"]

# Planted fault: the arbiter sees the held entries only, as before the reservations (DR-3).
NO_RESERVATIONS = ("assign window_entries = {a_reserve, b_reserve, r_reserve, c1_reserve, c2_writer, window_pending};",
                   "assign window_entries = {5'b0, window_pending};")

FILES = ["mqr_pkg.sv", "risk_slice_pkg.sv", "stubs.sv", "mqr_sram_256x128.sv", "mqr_sram_256x64.sv",
         "risk_slice_intake.sv", "risk_slice_arbiter.sv", "risk_slice_window.sv", "risk_slice_check.sv",
         "risk_slice.sv"]


def fail(message):
    sys.exit(f"window_proof: {message}")


def build_sources(root, src, variant, text):
    src.mkdir(parents=True)
    for name in RTL:
        shutil.copy(root / name, src / pathlib.Path(name).name)
    (src / "stubs.sv").write_text(STUBS)
    if variant == "m23":
        check = src / "risk_slice_check.sv"
        source = check.read_text()
        if source.count(MUTANT_23[0]) != 1:
            fail("the line of mutant 23 was not found once in risk_slice_check.sv")
        check.write_text(source.replace(MUTANT_23[0], MUTANT_23[1]))
    if variant == "no-reserve":
        top = src / "risk_slice.sv"
        source = top.read_text()
        if source.count(NO_RESERVATIONS[0]) != 1:
            fail("the window_entries line was not found once in risk_slice.sv")
        top.write_text(source.replace(NO_RESERVATIONS[0], NO_RESERVATIONS[1]))
    add_before_endmodule(src / "risk_slice.sv", INPUT_RULES + text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", choices=["design", "m23", "no-reserve"], default="design")
    parser.add_argument("--mode", choices=["prove", "cover"], default="prove")
    parser.add_argument("--engine", choices=["smtbmc", "pdr"], default="smtbmc",
                        help="k-induction with yices, or abc pdr (prove mode only)")
    parser.add_argument("--total", type=int, help="bound of the window total (6 for the design, 7 for m23)")
    parser.add_argument("--depth", type=int, default=12, help="induction length, or cover depth, in cycles")
    parser.add_argument("--timeout", type=int, default=2400, help="seconds before the run counts as undecided")
    parser.add_argument("--without", action="append", default=[], choices=INVARIANTS,
                        help="leave out a strengthening invariant (repeatable)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    total = args.total if args.total is not None else (7 if args.variant == "m23" else 6)
    if not 0 < total < 16:
        fail(f"total {total} out of range")
    if args.engine == "pdr" and args.mode != "prove":
        fail("abc pdr only proves")
    if shutil.which("sby") is None:
        fail("sby not found")

    root = pathlib.Path(__file__).resolve().parents[2]
    out = pathlib.Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    invariants = [name for name in INVARIANTS if name not in args.without]
    if args.mode == "prove":
        text = PROOF.replace("@RESET@", INVARIANT_TEXT["reset_held"] if "reset_held" in invariants else "")
        text = text.replace("@INVARIANTS@", "".join(INVARIANT_TEXT[name] for name in invariants if name != "reset_held"))
        names = ["no_overflow"] + invariants
    else:
        text = TOTAL_COVER
        names = ["total_at_bound"]
    text = text.replace("@TOTAL@", str(total))
    build_sources(root, out / "src", args.variant, text)

    # Each property must be in the model, or a pass would be empty.
    sby = out / "window.sby"
    sby.write_text("\n".join([
        "[options]", f"mode {args.mode}", f"depth {args.depth}", f"timeout {args.timeout}", "",
        "[engines]", "smtbmc yices" if args.engine == "smtbmc" else "abc pdr", "",
        "[script]",
        "read_slang -D SYNTHESIS -D FORMAL " + " ".join(FILES) + " --top risk_slice",
        "prep -top risk_slice",
        *[f"select -assert-count 1 risk_slice/{name}" for name in names], "",
        "[files]"] + [f"src/{name}" for name in FILES]) + "\n")

    log = out / "window.log"
    with open(log, "w") as handle:
        status = subprocess.run(["sby", "-f", "window.sby"], cwd=out, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()

    done = [found for line in lines if (found := re.search(r"DONE \((\w+), rc=(\d+)\)", line))]
    verdict = done[-1].group(1) if done else "none"
    head = f"variant {args.variant}, {args.mode}, " + (f"depth {args.depth}" if args.engine == "smtbmc" else "abc pdr")
    if "window_total" in names or args.mode == "cover":
        head += f", total {total}"
    if args.without:
        head += ", without " + " ".join(args.without)

    if args.mode == "prove":
        if args.engine == "smtbmc":
            steps = {found.group(2): found.group(1) for line in lines
                     if (found := re.search(r"returned (\w+) for (basecase|induction)", line))}
            expected = {"basecase": "pass", "induction": "pass"}
            passed = "base case and induction"
        else:
            steps = {"pdr": found.group(1) for line in lines
                     if (found := re.search(r"engine_0 \(abc pdr\) returned (\w+)", line))}
            expected = {"pdr": "PASS"}
            passed = "pdr converged"
        failed = sorted({found.group(1) + (f" at step {found.group(2)}" if found.group(2) else "") for line in lines
                         if (found := re.search(r"failed assertion risk_slice\.(\w+) at \S+(?: step (\d+))?", line))})
        if verdict != "PASS" or status.returncode != 0 or steps != expected:
            detail = f"verdict {verdict}, exit {status.returncode}, " \
                     + ", ".join(f"{step} {steps.get(step, 'none')}" for step in expected)
            if failed:
                detail += ", failed " + ", ".join(failed)
            (out / "report.txt").write_text(f"{head}: FAILED ({detail})\n")
            fail(f"{head}: not proved ({detail}); see {log}")
        report = f"{head}: PASS, {passed}, assertions " + " ".join(names)
    else:
        reached = [found for line in lines
                   if (found := re.search(r"Reached cover statement in step (\d+) at risk_slice: (\S*total_at_bound)", line))]
        if verdict != "PASS" or status.returncode != 0 or not reached:
            (out / "report.txt").write_text(f"{head}: FAILED (verdict {verdict}, exit {status.returncode})\n")
            fail(f"{head}: total_at_bound not reached (verdict {verdict}, exit {status.returncode}); see {log}")
        report = f"{head}: total_at_bound reached at step {reached[0].group(1)}"

    (out / "report.txt").write_text(report + "\n")
    print(report)


if __name__ == "__main__":
    main()
