# Grid current cases

Two hand-written sign-off outputs for `scripts/ir_em.py`, each a `report.json`
with an ir check and one current file per core supply net in the column
layout of the sign-off command's `ir/NET.current.csv` (nodes by layer and
position in um, current in amperes). The rows need not lie on the grid: a
segment with no shape under it is judged at the layer's minimum width.

| Case | Expected |
|---|---|
| `within` | IR_EM PASS, every row far below its limit |
| `over` | IR_EM FAIL, 2 A on one TopMetal2 segment of VDD |

Any database with the chip's supply nets serves, for example the placed one:

    openroad -python scripts/ir_em.py --out tests/cases/ir_em/over \
      --odb build/flow/results/ihp-sg13g2/oystercatcher/base/3_6_place_repair_timing.odb
