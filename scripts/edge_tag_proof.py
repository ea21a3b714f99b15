#!/usr/bin/env python3
"""Formal check that mutant 4 of the sign-off's draw changes nothing in function mode.

The mutant holds bit 5 of result_address_q at 1 in the load condition of an
upper-range first-pixel edge tag of the labeler. Each check copies the
labeler's RTL into a work folder, adds a formal property after the load of
every first-pixel edge tag, and proves it or looks for a counterexample with
SymbiYosys (PDR). The property: at every edge that the tag's clock gate
passes, with the reset released, the design's load condition and the
mutated one agree. A flop that loads only at those edges then takes the same
values under either condition, so the mutant changes no register and no
output. The labeler is taken alone, with every input and the line buffers'
read data free, which only widens what the proof covers.

Variants:
  function   upper range, test enable held at 0: must prove
  test_en    upper range, test enable free: must fail (the gate's test
             enable opens it whatever bit 5 holds)
  lower      lower range, test enable at 0: must fail (that gate opens on
             bit 5 at 0, where the mutated condition never holds)
  reach      upper range, test enable at 0: a load of an upper-range tag
             must be reachable, so that the first proof is not empty

Exit 0 only when every variant asked for ends as it must.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LABELER = "clenc_labeler.sv"
FILES = ["clenc_pkg.sv", "clenc_front_pkg.sv", "clenc_clock_gate.sv", "clenc_sram_64x64.sv",
         "clenc_half_runs.sv"]
MODELS = os.path.join(ROOT, "tests", "formal")

# The load of a first-pixel edge tag, as the RTL writes it.
LOAD = """            edge_first_q[s][segment] <= result_word_q[0];
          end
        end
"""
CONDITION = ("result_valid_q & (result_set_q == s) & ~result_address_q[0] & "
             "(result_address_q[5:1] == segment)")
MUTATED = ("result_valid_q & (result_set_q == s) & ~result_address_q[0] & "
           "({1'b1, result_address_q[4:1]} == segment)")
ANCHOR = "  localparam int SLOT_BITS = $clog2(JOBS);\n"

VARIANTS = {
    # name: (range, test enable held at 0, mode, expected sby status)
    "function": (1, True, "prove", "PASS"),
    "test_en": (1, False, "prove", "FAIL"),
    "lower": (0, True, "prove", "FAIL"),
    "reach": (1, True, "cover", "PASS"),
}


def checked_copy(source, upper, held, mode):
    if source.count(LOAD) != 1 or source.count(ANCHOR) != 1 or CONDITION not in source:
        raise SystemExit("edge-tag proof: the labeler no longer has the load that the check expects")
    if mode == "prove":
        body = f"assert (({CONDITION}) == ({MUTATED}));"
    else:
        body = f"cover ({CONDITION});"
    check = (LOAD + f"""
        // FORMAL CHECK (added by scripts/edge_tag_proof.py)
        if (upper == {upper}) begin : g_formal_check
          always_ff @(posedge first_clock) begin
            if (rst_n) begin
              {body}
            end
          end
        end
""")
    text = source.replace(LOAD, check)
    if held:
        text = text.replace(ANCHOR, ANCHOR + "\n  // FORMAL CHECK: function mode.\n"
                            "  always_comb assume (test_en == 1'b0);\n", 1)
    return text


def write_job(folder, mode, rtl):
    sources = FILES + ["labeler_checked.sv", "slgcp_model.sv", "sram_64x64_ports.sv"]
    with open(os.path.join(folder, "check.sby"), "w") as job:
        job.write(f"""[options]
mode {mode}
multiclock on
{"depth 12" if mode == "cover" else ""}

[engines]
{"smtbmc yices" if mode == "cover" else "abc pdr"}

[script]
read_slang --top clenc_labeler {" ".join(sources)}
prep -top clenc_labeler
setundef -undriven -anyseq

[files]
""")
        for name in FILES:
            job.write(os.path.join(rtl, name) + "\n")
        job.write("labeler_checked.sv\n")
        job.write(os.path.join(MODELS, "slgcp_model.sv") + "\n")
        job.write(os.path.join(MODELS, "sram_64x64_ports.sv") + "\n")


def run(name, rtl, work, limit):
    upper, held, mode, expected = VARIANTS[name]
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(rtl, LABELER)) as handle:
        source = handle.read()
    with open(os.path.join(folder, "labeler_checked.sv"), "w") as handle:
        handle.write(checked_copy(source, upper, held, mode))
    write_job(folder, mode, rtl)
    try:
        result = subprocess.run(["sby", "-f", "check.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=limit)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"timed out after {limit} s\n"
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(output)
    match = re.search(r"DONE \((\w+), rc=\d+\)", output)
    status = match.group(1) if match else "NO VERDICT"
    good = status == expected
    print(f"edge-tag proof {name}: {status} (must be {expected}) {'ok' if good else 'WRONG'}")
    if not good:
        print("\n".join(output.splitlines()[-15:]))
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL (default rtl/)")
    parser.add_argument("--work", required=True, help="folder for the checked copies and logs")
    parser.add_argument("--limit", type=int, default=900, help="seconds for each variant")
    parser.add_argument("variants", nargs="*", help=f"some of {', '.join(VARIANTS)}; default all")
    args = parser.parse_args()
    unknown = [name for name in args.variants if name not in VARIANTS]
    if unknown:
        parser.error(f"unknown variants: {' '.join(unknown)}")
    os.makedirs(args.work, exist_ok=True)
    rtl = os.path.abspath(args.rtl)
    results = [run(name, rtl, args.work, args.limit) for name in args.variants or VARIANTS]
    if all(results):
        print(f"edge-tag proof: all {len(results)} variants ended as they must ({rtl})")
        return 0
    print(f"edge-tag proof: FAIL, {results.count(False)} of {len(results)} variants ended otherwise")
    return 1


if __name__ == "__main__":
    sys.exit(main())
