First synthesis and the lane count
==================================

Both levels were synthesized at full size with the flow's own script
(``flow/synth.tcl``: Yosys with ``read_slang``, ABC mapping for delay at
941 ps on LVT and RVT, SLVT left to timing repair). Counts are Yosys's
``stat`` totals, buffers included.

=================================  =========  ===========================
level                              cells      estimate in the requirements
=================================  =========  ===========================
``vsa_tile``, ``LANES`` = 16       31,385     28,000
``vsa_tile``, ``LANES`` = 8        20,340     28,000
``vsa_top``, own logic             51,032     16,000
=================================  =========  ===========================

``LANES`` stays at 16, which is 3,385 cells from the estimate against 7,660
at 8 lanes. The tile needs no change of its floorplan size: at 60% the
placed area sets a core of about 7,080 um2.

The top's own logic is about three times its estimate. The largest parts, by
unit synthesis:

* the band's registered operands for eight tiles (2,048 bits of held and
  streamed operands, and the value rows), about 6,600 cells;
* softmax and the probe reduction, about 14,000 cells, of which the
  65-entry diagonal window alone has 1,885 flops;
* the merge unit's two word summaries and bitmap logic, about 5,500 cells;
* the result assemblies (see *Block period*).

Nothing was cut to reach the estimate. The sign-off size check allows 1.5
times the locked 32,000 planned cells, and the top is 106 cells over it
(48,106 counted without buffers and ties), which is listed as open.
