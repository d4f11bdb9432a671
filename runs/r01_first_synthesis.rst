R01 First synthesis and the pair width
======================================

The whole RTL was synthesized with the flow's synthesis stage
(``make synth``, names kept, slow-corner Liberty) at three pair widths, from
commit 1f5660d. Cells are counted by unit, buffers and ties aside, by
``flow/count_cells.py``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Width 2
     - Width 4
     - Width 8
   * - ``u_builder``
     - 8,000
     - 17,586
     - 17,600
     - 17,566
   * - ``u_matcher``
     - 7,000
     - 9,961
     - 13,649
     - 21,896
   * - ``u_finder``
     - 6,000
     - 12,244
     - 12,188
     - 12,134
   * - ``u_store``
     - 5,000
     - 3,683
     - 3,678
     - 3,678
   * - ``u_regs``
     - 2,000
     - 1,452
     - 1,452
     - 1,452
   * - ``u_hit``
     - 2,000
     - 848
     - 848
     - 848
   * - ``u_output``
     - 500
     - 337
     - 337
     - 337
   * - reset synchronizers
     -
     - 18
     - 18
     - 18
   * - total
     - 31,000
     - 46,129
     - 49,770
     - 57,929
   * - cell area, µm²
     -
     - 623,621
     - 663,021
     - 746,435

Only widths from 4 to 8 meet the throughput and latency goals. A station
takes 2·P + 3 cycles with P = nx·⌈nu/width⌉, so a four-proton frame takes
44 cycles at width 4 and above and 76 at width 2, against 48. A bench run
of the sustained workload at width 2 (the same bench with the top's
default width set to 2 in a scratch copy) measured a segment-47-to-record
latency of 66 cycles for the first frame, because station 2 still occupies
the matcher when station 3's rows are written, and it could not measure a
drain rate. Width 2 is therefore not eligible even though its count is the
lowest.

Among widths 4 to 8 the count grows with the width, so width 4 is nearest
31,000 cells and ``PAIR_WIDTH`` stays 4. The count is 1.6 times the plan.
The track builder (all sixteen entry-exit combinations computed in
parallel to keep the fixed schedule) and the finder (six-cluster selection
and the run-length carry) are each about twice their budgets. The count is
well inside the size limit of 1.5 x 62,000 cells, and the outline is drawn
from the measured area, so the larger design costs area, not a limit.

Not run: widths 3, 5, 6 and 7, and the bench at width 8.
