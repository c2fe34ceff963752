# Proof steps shared by the formal checks

import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Turn the top into one AIGER model with its clocks as logic, as SymbiYosys
# prepares a multiclock design for abc
AIGER_STEPS = """prep -top {top}
memory_map
opt_clean
setundef -zero -init
scc -select
simplemap
select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
formalff -assume
flatten
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset {aiger}
"""

# Merge the registers that match, then prove the rest by property-directed reachability
ABC_PROOF = "read_aiger {aiger}; fold; strash; &get; &lcorr; &scl; &put; print_stats; pdr"


def prove(label, name, script, top, work, expect):
    """Build the model of top from a yosys script, prove its assertions, and compare with the expected result."""
    aiger = work / "model.aig"
    (work / "model.ys").write_text(script + AIGER_STEPS.format(top=top, aiger=aiger))
    with open(work / "model.log", "w") as log:
        built = subprocess.run(["yosys", "-q", "-s", str(work / "model.ys")], cwd=ROOT, stdout=log,
                               stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"{label} {name}: FAIL, yosys exit {built.returncode}, see {work / 'model.log'}")
        return False

    command = ABC_PROOF.format(aiger=aiger)
    print(f"{label} {name}: yosys-abc -c '{command}'", flush=True)
    proof = subprocess.run(["yosys-abc", "-c", command], cwd=ROOT, capture_output=True, text=True)
    (work / "proof.log").write_text(proof.stdout + proof.stderr)
    if "Property proved" in proof.stdout:
        result = "proved"
    elif re.search(r"Output \d+ of miter .* was asserted in frame", proof.stdout):
        result = "fails"
    else:
        print(f"{label} {name}: FAIL, no verdict from abc, see {work / 'proof.log'}")
        return False
    for line in proof.stdout.splitlines():
        if re.search(r"Property proved|was asserted in frame|^Invariant", line):
            print(f"  {line.strip()}")
    verdict = "PASS" if result == expect else "FAIL"
    print(f"{label} {name}: {verdict}, {result}, expected {expect}", flush=True)
    return result == expect

