# Planted faults

`draw.py` picks a line of a target file with a seeded generator and applies
one fault from the fixed operator list in `operators.py`, and appends the row
to `mutants.csv`. The table is committed before the fault is ever run. A row
leaves the table only if its fault does not build or its line is gone, and
later draws only add rows. A row that left is listed in `retired.txt` with
its reason, and its identifier is never drawn again. `run.py` (`make mutants`) copies the tree for each
row, plants the fault and requires the row's check to fail.

| Target | Check that must catch it |
|---|---|
| rtl/mdt_engine.v | `make tb-engine` |
| rtl/mdt_lane_rx.v, rtl/mdt_chamber_rx.v | `make tb-lane` |
| constraints/mdt_top.lpf | `make pincheck` |

## Equivalent faults

A fault shown to be equivalent stays listed with state `equivalent` and is
not run, and another is drawn in its place.

M002 turns an addition into a subtraction in the partial product of |B|²
that is selected by bit 18 of |B|. With q at most 70 LU and the six â² adding
up to less than n · 2^16, |B| is at most 70 · √(6 · 2^20), about 175,600,
below 2^18, so the changed term is always zero. The engine testbench's
extreme regions reach |B| = 149,859 and did not see it. Faults of the same
kind one bit lower (bit 17 of |B|, and bit 17 of A² in the Caa_h · A² term),
run in scratch copies, made 28 and 38 of those regions mismatch, where the
testbench before those regions passed them.

M001, the LVDS standard of a chamber lane swapped for LVCMOS25 in the LPF,
was not caught at first: the pin check tested each bank's supply against the
standard but not the standard against the plan. The check now holds the
standard of every port group and the frequency of every clock, and its list
of broken copies has both cases.

M003 lets a region open while the engine is held in reset. It passed the
engine testbench at first, which never presented a region during a reset,
and it is caught since the testbench opens regions in the first, a middle
and the last reset cycle.
