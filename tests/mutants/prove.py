#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants: python3 tests/mutants/prove.py [--out DIR] [name ...]"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOLS = pathlib.Path(os.environ.get("PROOF_TOOLS", "/opt/orfs/tools/install/yosys/bin"))
YOSYS = TOOLS / "yosys"
ABC = TOOLS / "yosys-abc"
PDR_SECONDS = 120


class Proof:
    """A mutant written into a copy of one RTL file, and the part of the design that it is proved in.

    keep names the instances that stay, as paths from the top; every other
    instance beside them, and below a kept instance that has kept children,
    is cut out. Its outputs become inputs that both copies share, and its
    inputs become outputs that must agree. Both copies start from zeros.
    differs marks a control, a mutant that the proof must find.
    """

    def __init__(self, name, design, path, old, new, keep, differs=False):
        self.name = name
        self.design = design
        self.path = path
        self.old = old
        self.new = new
        self.keep = keep
        self.differs = differs


LANE = "designs/txeq_lane.json"

PROOFS = [
    # frame builder: the gain tag loads every cycle but the last beat's
    Proof(
        "frame_gain_hold", LANE, "rtl/txeq_frame_builder.sv",
        """\
    if (last_beat) begin
      out_page <= build_page;
      out_bypass <= build_bypass;
      out_gain <= build_gain;
    end""",
        """\
    if (last_beat) begin
      out_page <= build_page;
      out_bypass <= build_bypass;
    end
    if (!last_beat) begin
      out_gain <= build_gain;
    end""",
        keep=["u_frame_builder", "u_forward_tags", "u_core_rst_sync"]),
    Proof(
        "frame_gain_inverted", LANE, "rtl/txeq_frame_builder.sv",
        "      out_gain <= build_gain;",
        "      out_gain <= ~build_gain;",
        keep=["u_frame_builder", "u_forward_tags", "u_core_rst_sync"], differs=True),
]


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def design_files(proof):
    description = json.loads((ROOT / proof.design).read_text())
    files = [ROOT / name for name in description["files"]]
    if description.get("macros"):
        files += sorted((ROOT / "rtl/macros").glob("*.v")) + [ROOT / "tests/models/ICGx1_ASAP7_75t_L.v"]
    return description["top"], files


def mutate(proof, folder):
    source = (ROOT / proof.path).read_text()
    if source.count(proof.old) != 1:
        raise SystemExit(f"{proof.name}: the text to change is not found exactly once in {proof.path}")
    copy = folder / pathlib.Path(proof.path).name
    copy.write_text(source.replace(proof.old, proof.new))
    return copy


def cut_script(proof, top):
    """Yosys commands that cut out every instance but the kept ones."""
    lines = []
    parents = {""} | {path.rpartition(".")[0] for path in proof.keep}
    for parent in sorted(parents):
        kept = [path.rpartition(".")[2] for path in proof.keep if path.rpartition(".")[0] == parent]
        module = f"*${top}.{parent}" if parent else top
        selection = f"{module}/t:txeq_* {module}/t:fake* %u"
        for name in kept:
            selection += f" {module}/{name} %d"
        lines.append(f"select -assert-min 1 {module}/t:txeq_*")
        lines.append(f"setattr -mod -set keep_hierarchy 1 {selection} %M")
    lines.append("flatten")
    lines.append(f"expose -evert {top}/t:txeq_* {top}/t:fake* %u")
    lines.append(f"select -assert-none {top}/t:txeq_* {top}/t:fake* %u")
    return "\n".join(lines)


def prepare(proof, top, files, name):
    """Commands that read one copy and leave it flat as module name."""
    sources = " ".join(map(str, files))
    return f"""\
read_slang --keep-hierarchy --top {top} {sources}
hierarchy -top {top}
proc
{cut_script(proof, top)}
hierarchy -top {top}
rename {top} {name}
design -stash {name}
"""


def prove(proof, out):
    folder = out / proof.name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        stale.unlink()
    top, files = design_files(proof)
    mutated = mutate(proof, folder)
    gate_files = [mutated if path == ROOT / proof.path else path for path in files]

    script = prepare(proof, top, files, "gold") + prepare(proof, top, gate_files, "gate") + """\
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
memory_map
opt_clean
setundef -undriven -zero
async2sync
dffunmap
techmap
opt -fast
dffunmap
setundef -zero
setundef -init -zero
aigmap
opt_clean
stat
write_aiger -zinit -map miter.map miter.aig
"""
    (folder / "miter.ys").write_text(script)
    if run([str(YOSYS), "-q", "-l", "miter.log", "miter.ys"], folder / "miter.run.log", folder) != 0:
        return "error", f"the miter was not built, see {folder / 'miter.log'}"

    commands = f"read_aiger miter.aig; strash; &get; &scorr; &put; pdr -T {PDR_SECONDS}"
    run([str(ABC), "-c", commands], folder / "pdr.log", folder)
    log = (folder / "pdr.log").read_text()
    if "Property proved" in log:
        return "equivalent", ""
    if re.search(r"asserted in frame|was asserted|Counter-example", log):
        return "differs", ""
    return "undecided", f"see {folder / 'pdr.log'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="proofs to run (default all): " + ", ".join(p.name for p in PROOFS))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/mut/proofs")
    args = parser.parse_args()
    chosen = [proof for proof in PROOFS if not args.names or proof.name in args.names]
    if args.names and len(chosen) != len(args.names):
        parser.error("unknown proof name")

    failed = 0
    for proof in chosen:
        verdict, note = prove(proof, args.out.resolve())
        wanted = "differs" if proof.differs else "equivalent"
        status = "PASS" if verdict == wanted else "FAIL"
        failed += status == "FAIL"
        print(f"{status} {proof.name}: {verdict} (wanted {wanted}) {note}".rstrip())
    print(f"proofs: {len(chosen) - failed} of {len(chosen)} as wanted")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
