Top route-3 and route-4
=======================

Route-2 of the top ended at global routing (overflow 223,605) and its detailed
routing stopped during pin access (DRT-0073 on ``u_tile_4/chain_in_sum[0]``).
Route-3 changes the floorplan and the placement stage of the top; the tile is
the route-2 tile, rebuilt from the same files (``make tile-views``, 8 threads),
whose whole sign-off run gave SIGNOFF PASS with the route-2 figures again
(setup +11.5 ps, hold +5.1 ps).

Changes
-------

* The band runs from an 8.64 um column for the west pins to the east edge of
  the core, the two row-statistics register files and the two 256x32 RAMs are
  stacked in pairs, and the pin channels widen from 7.83 to 19.05 um, which
  is over the requirements' 10 um for channels (listed). On a trial
  placement this took setup from -56.4 to -1.3 ps and a global-route
  probe's overflow from 113,780 to 96,982.
* The scan enable gets a buffer tree split by location (``flow/scan_enable_tree.tcl``:
  BUFx4f leaves of at most 24 loads, BUFx12f nodes of at most 12) before
  ``repair_design``. Route-2 had left a chain of more than 64 slew buffers,
  and ``check-floorplan-top`` could not trace ``scan_en`` to the SE pins.
* The south row moves by 24 nm in x and y, so that its turned M4 and M5 pins
  land on the top's tracks (the cause of DRT-0073).
* Global routing no longer repairs on routed wires (in route-2 the repair had
  not finished its first pass after 30 minutes), detailed routing is held to
  a few iterations (see below), and hold is not repaired at the top's clock
  stage in this pass.

These came from a trial placement (place-6). A second trial (place-7) also
blocked the north and south edge strips during global placement and spread
the ports of the result slices evenly; its global-route probe overflowed by
118,694 against 96,982 without it: the M7 overflow over the tile rows
vanished, but M4 and M6 in the band grew. It was not taken.

Passes to a routed database
---------------------------

Four passes of the top ran in this record (``make top-cts`` at 8 threads,
``make top-grt`` and ``make top-route`` at 11 or 12 threads; figures at SS
for setup, from the flow's reports, placement estimates up to the tree and
global-route parasitics after it). Hold is not repaired at the top in any of
them.

==========  ================  ============  ================  ==========  ================  =============================
pass        floorplan         placement     clock tree        overflow    global route      stopped at
==========  ================  ============  ================  ==========  ================  =============================
route-3a    band at 89.64 um  -7.1 ps       -204.8 / -2,755   135,788     -241.2 / -46,427  detailed route, DRT-0255
route-3b    SRAMs on pitch    -0.7 ps       -232.3 / -2,243   119,042     -290.2 / -33,132  floorplan check, channel
route-3c    south 8.64 um     -1.5 ps       -252.4 / -1,861   123,509     -274.7 / -35,778  detailed route, DRT-0073
route-3     both 8.64 um      +2.1 ps       -206.0 / -8,425   137,825     -228.2 / -93,443  GDS
==========  ================  ============  ================  ==========  ================  =============================

Slack is WNS / TNS in ps. Route-3a stopped twice during the first iteration
of detailed routing with DRT-0255 ("Maze Route cannot find path"), on the Q
buffer's read data and write data pins (``u_qrow.u_macro/rd_out[11]`` among
them); its logs were not kept. The
kit's SRAM pins lie 60 nm above a multiple of the 48 nm M4 pitch, so they are
on the top's M4 tracks (offset 12 nm) only when the macro's origin is a
multiple of 48 nm; the band stood at 89.64 um, 24 nm off, and every SRAM pin
needed an off-track stub in a crowded pin channel. Moving the Q buffer by one
site in x did not help.

Route-3b put each SRAM's origin on a multiple of 2.16 um (the common multiple
of the row height and the pitch) inside the band. The tallest RAMs then
stood 1.08 um inside it, and ``make check-floorplan-top`` measured 10.80 um
from the north row to the band against the target of at most 10 um.

Route-3c narrowed the south channel to 8.64 um, so that the band starts on a
multiple of 2.16 um. The north row then stood 24 nm off the M4 pitch, and
detailed routing stopped during pin access::

   [ERROR DRT-0073] No access point for u_tile_0/chain_in_sum[0] (vsa_tile).

Route-3 narrows both channels to 8.64 um; the die is 541.7 x 261.4 um. The
floorplan now stops when a tile's M4 or M5 signal pin is off the top's
tracks (on the route-3c floorplan it reports 424 such pins) and when an
SRAM's origin is off the M4 pitch. ``make check-floorplan-top`` on the
route-3 placement: 19 targets met, 0 missed. Since global-route overflow
stayed above 100,000, detailed routing of the top ends after iteration 1 in
this pass (it had been allowed iterations 0 to 3).

Route-3 to GDS
--------------

Detailed routing (``make top-route``, 11 threads) ended its two iterations
with markers::

   [INFO DRT-0199]   Number of violations = 300664.     (iteration 0, 23 minutes)
   [INFO DRT-0199]   Number of violations = 145773.     (iteration 1)

The marker report keeps the first 10,000 of each kind (51,841 written):
shorts, end-of-line keep-out, cut spacing and metal spacing lead, and by
layer M6 (14,519), V6, M4, M7 and M5. By region the written markers lie in
the band (16,968), over the north row (14,632), over the south row (12,321)
and in the two channels (4,372 north, 3,548 south), which is the global
router's overflow map again. The ECO stage, which only extracts and reports
on the routed top, read::

   eco: setup -560.0 ps, hold -361.9 ps

and ``make top-final`` streamed the GDS. The first GDS put the south row one
tile width and height off its place: KLayout resolves a relative LEF path
from the DEF's folder, did not find the tile's LEF and made a sizeless dummy
macro (sign-off's LVS: ``u_tile_4`` to ``u_tile_7`` not at their place). The
GDS writer now makes every path absolute and stops on a placed cell without a
LEF macro or a block outside the die; the GDS was streamed again.

``make check-channels`` on the routed top then found the two stacked 256x32
RAMs overlapping by 0.96 um: snapped to 2.16 um, the upper one moved down
into the lower one, since the pair leaves only 0.24 um of the band spare. The
floorplan now puts each SRAM on the 48 nm pitch above the macro below it and
stops when two macros overlap (seen to fail on the route-3 floorplan). The
routed route-3 database keeps the overlap; the next pass is route-4.

Sign-off of route-3
-------------------

The whole sign-off run of the top (``signoff run signoff/vsa_top.toml -j 6``,
on the first GDS, 65 minutes) ended::

   SIGNOFF FAIL vsa_top (not signed off): 6 passed; failed: gatesim, equiv, rtl, crossings, placement, grid,
   antenna, power, corners, parasitics, sdc, constrained, exceptions; open: size, structure, macros, routing,
   ir, drc, lvs, slack, clocks, electrical, levels, record

Every "failed" group failed only on a pending row under which nothing fails
any more, so those rows were removed: the routed top passes the gate-level
simulation, equivalence, RTL checks, crossings, placement, grid, antenna,
power, corners, parasitics and the constraint checks. The open items, with
their figures, are in ``signoff/pending``:

========================  ==================================================
item                      route-3
========================  ==================================================
setup, SS / TT / FF       -560.0 / -303.3 / -155.5 ps (func)
hold, SS / FF             -361.9 / -257.0 ps, not repaired at the top
shift setup               -4.5 ns, scan_en to the pclk flops (SDC defect)
port skew, clk, SS        254 ps from the mean (limit 47)
clock slew, TT            287 ps (limit 60)
slew, SS                  1,825 pins over 0.32 ns, worst 2.73 ns
IR drop VDD / VSS         2.35 / 2.33% (limit 1.5%)
router markers            85,282 in sign-off's count, 145,773 in the router's
DRC markers               223,066 (GDS with misplaced tiles)
power, workload           164.7 mW (127.9 mW in the SRAMs and tiles)
========================  ==================================================

The slew miss of 2.73 ns sits on the SE pins of the gather's clock-gate
copies: the clock stage copies each gate at its flops, the copies keep the
scan enable net of the original, and one leaf of the scan enable tree then
drives 237 fF. The shift-mode miss comes from the SDC: scan_en is timed from
clk with 4.0 ns of input delay, and the clk to pclk ``set_max_delay`` of
941 ps then applies to its path into the 168 pclk flops.

The project's own checks on route-3:

* ``make check-scan-top`` on the routed netlist: all 16 chains shift
  (14,518 flops, 158 s).
* ``make check-keepout`` on the routed top: no cell, signal or supply wire
  or pin shape below M6 in the keep-out (67,633 routed nets).
* ``make check-slvt``: 7.8% at the top (4,995 of 64,100 cells), 2.8% in the
  tile.
* ``make check-clocks`` with global-route parasitics: 699.1 / 285.6 ps
  (insertion / skew) at SS and 481.2 / 190.0 ps at FF. On the routed
  database it reads 405.7 / 220.3 ps at SS, far below flat timing and
  sign-off, so its routed figure is not used.
* ``make check-flat``: insertion / skew through the hierarchy 910.5 /
  410.4 ps at SS and 672.1 / 312.1 ps at FF; the tile's Liberty view reads
  setup more than 10 ps better than flat timing on 4,185 of 4,475 tile pins
  at SS (median 36.6 ps). Not yet diagnosed.
* ``make check-channels``: the band's pin channels are 19.02 to 21.23 um,
  over the 10 um of the requirements; the stacked 256x32 RAMs overlap
  (sign-off's macros check finds the same overlap).

Route-4
-------

Route-4 is route-3 with the SRAMs on the 48 nm pitch without overlap
(``u_sel.u_macro`` and ``u_keypos.u_macro`` now abut) and the GDS writer's
fix. It ran in a build folder of its own from the floorplan on (``make
top-cts`` at 8 threads, ``make top-grt`` and ``make top-route`` at 11):

=========================  ================  ================
figure                     route-3           route-4
=========================  ================  ================
placement, setup           +2.1 ps           -9.6 ps
clock tree, setup          -206.0 ps         -199.1 ps
global route, overflow     137,825           142,610
global route, setup        -228.2 ps         -185.5 ps
router markers, iter. 0    300,664           320,962
router markers, iter. 1    145,773           144,270
ECO stage, setup / hold    -560.0 / -361.9   -257.3 / -376.3
cells / utilization        64,100 / 78.6%    64,316 / 78.7%
=========================  ================  ================

Global-route overflow by layer in route-4: M2 25,972, M3 28,564, M4 40,349,
M5 6,177, M6 40,799, M7 749. Detailed routing took 34 minutes for its two
iterations. ``make check-floorplan-top`` on the route-4 placement: 19
targets met, 0 missed; ``make check-scan-top`` on the routed netlist: all 16
chains shift. The GDS now holds each turned tile at its place (checked by
reading the GDS back: the south row's tiles lie at y 6.504 to 79.944 um).

Sign-off of route-4
-------------------

The whole sign-off run of the top (``signoff run signoff/vsa_top.toml -j 6``,
58 minutes) ended::

   SIGNOFF FAIL vsa_top (not signed off): 17 passed; failed: structure, crossings, macros; open: size,
   routing, ir, drc, lvs, slack, clocks, electrical, levels, record

``structure`` and ``macros`` failed only on their route-3 pending rows (the
gather address's constant bits are now allowed, and the SRAMs no longer
overlap), so those rows were removed. ``levels`` was judged while the tile's
own run on its re-streamed GDS was still going; that run then ended with
SIGNOFF PASS (28 passed, the route-2 figures), and a run of ``levels`` alone
afterwards (``--only levels,structure``) failed only on the pending row, which
was removed. ``crossings`` is new: the pclk scan chain ends on the presetn
synchronizer's first stage, since the stitch only swapped the last two
flops and both were first stages; ``flow/scan_stitch.tcl`` now moves the
last other flop to the end, not yet run at the top.

========================  ==================================================
item                      route-4
========================  ==================================================
setup, SS / TT / FF       -258.4 / -127.6 / -54.4 ps (func)
hold, SS / FF             -376.3 / -234.1 ps, not repaired at the top
shift setup               -4.4 ns, scan_en to the pclk flops (SDC defect)
port skew, clk, SS        231 ps from the mean (limit 47)
clock slew, TT            291 ps (limit 60)
slew, SS                  1,747 pins over 0.32 ns, worst 2.52 ns
IR drop VDD / VSS         2.33 / 2.32% (limit 1.5%)
router markers            85,227 in sign-off's count, 144,270 in the router's
DRC markers               9,860 over 24 rules (M4 to M6 spacing and bends)
LVS                       cells match; 519 shorts between nets
power, workload           165.4 mW (127.9 mW in the SRAMs and tiles)
========================  ==================================================

The worst setup path now starts at ``rret_valid`` and ends at the enable of
one of the gather's clock-gate copies; the 2.52 ns slew sits on the SE pins
of the same copies (see route-3).

The project's own checks on route-4: ``make check-scan-top`` passes (16
chains, 123 s); ``make check-keepout`` passes (67,841 routed nets);
``make check-slvt`` reads 6.9% at the top; ``make check-channels`` fails on
the band's pin channels only (19.02 to 21.23 um; the stacked RAMs abut);
``make check-ir`` reads 2.63% (VDD) and 2.58% (VSS) through the hierarchy
against 2%; ``make check-flat`` reads 986.0 / 455.2 ps of insertion and skew
at SS and 681.2 / 296.7 ps at FF, and the tile's view reads setup better
than flat timing by a median 36.6 ps at SS and 18.2 ps at FF.

Clock check on routed databases
-------------------------------

``make check-clocks`` extracted the routed database but never read the result
into the timer, so every net timed as ideal wire. All eight tile clock pins of
route-4 then arrived at the same 170.1 ps, and the check read 388.1 / 180.0 ps
at SS against 986.0 / 455.2 ps from ``make check-flat``. The check now writes
the extraction to a SPEF in its build folder, reads it back, and cannot
measure when a driver in the clk network has no parasitics. A second fault,
``make check-clocks-wire-fault``, reroutes one leaf clock net of the tile
through a detour of about 200 um on M2. It adds no cell, so the old check
passed it, and the new one fails it (143.3 ps of skew against 80 ps).

On route-4 both checks now measure the same top sinks (the top's own 14,365
clock pins of flops and SRAMs). Flat timing also counts the 33,976 flops of
the eight tiles, where ``check-clocks`` counts each tile's clock pin plus its
view's internal latency (184.1 to 218.0 ps at SS), so the tiles' figures
differ by a few ps and neither sets the result:

==================================  ===================  ===================
figure                              before               after
==================================  ===================  ===================
top, insertion / skew, SS           388.1 / 180.0 ps     986.0 / 455.2 ps
top, insertion / skew, FF                                681.2 / 296.7 ps
top's own sinks, SS                                      552.7 to 986.0 ps
tile clock pins, SS                 170.1 ps (all)       387.5 to 415.9 ps
tile, insertion / skew, SS          219.7 / 55.2 ps      263.9 / 38.1 ps
tile, insertion / skew, FF                               167.6 / 29.8 ps
==================================  ===================  ===================

Flat timing reads 986.0 / 455.2 ps at SS and 681.2 / 296.7 ps at FF, the same
latest and earliest pins, and 552.7 to 986.0 ps for the top's own sinks. The
older delay-chain fault adds unrouted buffers, so it now runs on the tile's
clock tree database (``DATABASE=.../4_cts.odb``). It was caught there.

``make check-flat`` also compared the tile's supply pins, which the Liberty
view lists as plain inputs and the flat netlist does not have. It now takes
them from the tile's LEF by their ``USE`` and never times them. At SS in
func the view then reads 4,171 of 4,459 pins over 10 ps for setup (4,187 of
4,475 before) and 2,278 for hold, with the worst at a signal pin. The other
corners and shift mode were not rerun.

Next pass
---------

From these reports: hold repair at the top; the scan enable of the clock-gate
copies (one leaf per copy, or repair after the clock stage); the shift-mode
SDC for scan_en into the pclk domain; the band's pin channels back to 10 um
or less with another answer to the pin-edge overflow; the IR drop at the
stacked register files; the difference between the tile's views and flat
timing; and detailed routing to
convergence once global routing has no overflow.
