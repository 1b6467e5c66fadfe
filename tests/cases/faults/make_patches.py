#!/usr/bin/env python3
"""Writes the coefficient write-enable fault patches of signoff/rxdsp.toml.

Each patch holds one write enable of rxdsp_lane_coef_group stuck in one lane. The
lane is picked by the instance path of the top (u_laneN), since the four lanes are
one module without an index. Run from the project's root; the patches are rewritten
in tests/cases/faults/.
"""
import difflib
from pathlib import Path

SOURCE = Path("rtl/lane/rxdsp_lane_coef_group.sv")
WRITE = "      write[k] = update_valid && index == 8'(FIRST + k);\n"
ANCHOR = "  // word writes\n"

# name: (lane, condition on FIRST + k, stuck value, what it does)
FAULTS = {}
for lane in range(4):
    FAULTS[f"offset49_stuck1_lane{lane}"] = (
        lane, "FIRST + k == INDEX_OFFSET + 49", 1,
        f"the write enable of offset 49 in lane {lane} is stuck at 1, so the last update\n"
        "that the lane read is written into offset 49 again after a reset")
    FAULTS[f"offset49_stuck0_lane{lane}"] = (
        lane, "FIRST + k == INDEX_OFFSET + 49", 0,
        f"the write enable of offset 49 in lane {lane} is stuck at 0, so offset 49\n"
        "never takes an update")
FAULTS["skew21_stuck1_lane0"] = (
    0, "FIRST + k == INDEX_SKEW + 21", 1,
    "the write enable of skew 21 in lane 0 is stuck at 1 (top mutant 109), so the last\n"
    "update that the lane read is written into skew 21 again after a reset")
for lane in range(4):
    FAULTS[f"skews_stuck1_lane{lane}"] = (
        lane, "FIRST + k >= INDEX_SKEW && FIRST + k < INDEX_SKEW + SUBCONVERTERS", 1,
        f"the write enables of all 50 skews in lane {lane} are stuck at 1, so the last\n"
        "update that the lane read is written again after a reset, if it was a skew")

PICK = """  // planted fault: the lane is picked by the instance path
  function automatic bit in_lane(string path);
    for (int i = 0; i + {length} <= path.len(); i++)
      if (path.substr(i, i + {last}) == "{instance}")
        return 1'b1;
    return 1'b0;
  endfunction

  bit planted;
  initial planted = in_lane($sformatf("%m"));

"""

original = SOURCE.read_text().splitlines(keepends=True)
assert original.count(WRITE) == 1 and original.count(ANCHOR) == 1
for name, (lane, condition, stuck, what) in FAULTS.items():
    instance = f"u_lane{lane}."
    if stuck:
        write = f"      write[k] = (update_valid || planted && {condition}) && index == 8'(FIRST + k);\n"
    else:
        write = f"      write[k] = update_valid && !(planted && {condition}) && index == 8'(FIRST + k);\n"
    changed = []
    for line in original:
        if line == ANCHOR:
            changed += PICK.format(length=len(instance), last=len(instance) - 1, instance=instance).splitlines(keepends=True)
        changed.append(write if line == WRITE else line)
    diff = difflib.unified_diff(original, changed, f"a/{SOURCE}", f"b/{SOURCE}")
    header = f"deliberate test bug: {what}.\nWritten by tests/cases/faults/make_patches.py.\n\n"
    Path(f"tests/cases/faults/{name}.patch").write_text(header + "".join(diff))
