Design review
=============

The plan was reviewed against the requirements before design work, and
every finding comes with a concrete failing case. A second round of cases
came later from the plan and the requirements, with nothing run. The table keeps every
finding, the fix in the plan or the reason for none, and the test or run that
covers it. Bench runs are named by their plusargs, as in *Top-level
testbench*.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Port registers balanced to the tile flops (about 595 ps) but timed from
       the ``clk`` port edge leave ``rret_ready`` 411 ps, ``greq_*`` 491 ps and
       ``res_*`` 531 ps, and 0 ps minimum input delays need hold padding on
       1,060 inputs.
     - serious
     - Port budgets count from the mean clock arrival at the port registers,
       which sit on one branch within 30 ps of their mean. The integration
       notes give their insertion. Remaining hold cells are counted in the
       top's size.
     - sign-off timing (sdc, clocks, slack) at the top in both modes
   * - R2
     - Block 0, query 0: masked key 1 scores 12 above key 0. If it sets the
       group maximum, P of key 0 rounds to 0, the sum is 0 and the divider
       divides by zero. Also in probe pass 1.
     - serious
     - Masked scores are minus infinity before any maximum. A fully masked
       group leaves M unchanged with a shift of 0. The model does the same.
     - bench run ``test=masked``; model test that no row sum is 0
   * - R3
     - ``rst_n`` with up to 512 requests outstanding: the memory still returns
       old rows afterwards and the next job takes them as its data.
     - serious
     - ``rst_n`` also resets the cluster's side of the memory port (integration
       notes); the bench's memory model drops outstanding requests on it.
     - bench run ``test=rst_core``
   * - R4
     - (a) ``rst_n`` asserts after START crossed but before its acknowledge
       returned, so START is taken again after reset. (b) ``presetn`` asserts
       while the core samples the held configuration.
     - serious
     - Each reset is synchronized into both domains. Both halves of every
       crossing are idle while either reset is active, and a start in flight
       is dropped.
     - bench run ``test=rst_cross``
   * - R5
     - "Request only when the return can land" and "issue early, hold by
       ``rret_ready``" contradict each other. The first adds the memory
       latency to every block, the second blocks in-order returns for up to
       16,000 cycles.
     - serious
     - One rule: a fixed request order, at most ``LEAD`` outstanding, and the
       landing rules of the interface. The integration notes give the memory's
       rate and round trip.
     - bench runs ``test=workload`` (round trip ``LEAD`` - 7, prints
       ``block_cycles``) and ``test=gaps`` (gaps in the returns, then a round
       trip of exactly ``LEAD`` against 17,200 cycles)
   * - R6
     - The top grid on M7 to M9 contradicts "the top to M7".
     - serious
     - The top routes signals and supply on M1 to M7 only; its supply pins are
       the M7 straps, fed at assumed M8 crossings.
     - sign-off routing and ir at the top (not run yet)
   * - R7
     - ``NS`` = 128 with offset 0 not among the best gives 129 slashes;
       ``NS`` = 0 and ``NV`` = 0 give an empty list.
     - minor
     - Offset 0 is one of the ``NS`` slashes, ``NS`` is 1 to 128 and ``NV``
       0 to 128; other values are refused over APB.
     - bench run ``test=select`` (cases ``sel_edges`` and ``ns_full``) and
       ``test=apb``
   * - R8
     - A synchronous reset does not reach flops behind a closed clock gate
       (the stream FIFO while ``res_ready`` is low), so old beats appear after
       reset.
     - minor
     - A clock gate whose flops have a reset carries the reset in its
       enable, so the synchronous reset reaches them. The tile's gated flops
       have no reset, and its gates leave it out.
     - bench run ``test=res_stall``
   * - R9
     - Registering every tile input would register ``scan_en`` and
       ``scan_in`` and break shift.
     - minor
     - Every functional input is registered; ``clk``, ``scan_en`` and
       ``scan_in`` are not, and ``rst_n`` is registered once inside.
     - scan shift simulation through every chain (not written yet)
   * - R10
     - An 18-bit probe row sum wraps at N = 4,096 with equal keys.
     - minor
     - The probe row sum is 22 bits.
     - model test at N = 4,096 with equal keys
   * - R11
     - The probe was left out of the block figure, so a sustained run
       including it averages about 25,100 cycles a block.
     - minor
     - ``block_cycles`` is the steady-state gathered period; the probe is
       reported as ``probe_cycles``.
     - bench run ``test=workload`` prints both
   * - R12
     - The ``LANES`` = 8 figure quoted the limit, not the computed 33,334.
     - minor
     - The plan quotes 33,334.
     - none needed at ``LANES`` = 16

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The top's drop analysis would count only the SRAMs' 74 mW and leave
       out the tiles, which hold most of the cells, so both levels could pass
       while the real drop exceeds 2%.
     - serious
     - The sign-off command gives each hardened tile instance its own run's
       power (from the top's workload at ``dut.u_tile_0``) unless a figure is
       set, and it needs that run to exist. No figure is set.
     - sign-off ir at the top (not run yet)
   * - S2
     - 16-bit column and diagonal sums with an unstated LSB either truncate
       small contributions to 0 (all columns tie) or saturate (large ones
       tie), so selection picks the wrong keys.
     - serious
     - Sums are exact 28-bit integers (LSB 2^-21), stored once as a 16-bit
       code with a 5-bit exponent and 11-bit fraction that sorts as an
       integer, truncated.
     - bench run ``test=select`` (cases ``ranking`` and ``fine_diag``); model
       test at N = 4,096
   * - S3
     - K requests issued early wait under ``rret_ready`` while the last query
       cannot start because ``res_ready`` is low, so a cluster that writes
       results through the same memory deadlocks.
     - serious
     - The next block's K and V requests go out only after the block's last
       query has started with its result space reserved; a query row only
       once the row it replaces has been taken.
     - bench run ``test=res_stall``
   * - S4
     - A START written just after ``rst_n`` rises completes on APB while the
       crossing is still idle, and is lost.
     - serious
     - A ``CTRL`` write is held with ``apb_pready`` low until the ``pclk``
       half has left the core reset, and is then taken.
     - bench run ``test=rst_core`` (start at each ``pclk`` phase after reset)
   * - S5
     - Chunks that are not a multiple of 64, or shorter than 64, have no
       defined rows, list bounds or result count.
     - serious
     - Every N from 1 to 4,096: rows and list keys are clipped at N - 1,
       probe rows at negative positions are left out, N results are returned.
     - bench run ``test=short`` (cases ``short_1``, ``short_40``,
       ``short_80``, ``short_100``)

Floorplan review of route-5
---------------------------

The re-planned floorplan (*Plan*, sections Floorplan, Channels, Outline and
Tracks) and the requirements were given to a reviewer with no part in the
floorplan, with a trial placement of the route-4 netlist on it. The findings
and their failing cases follow. The covering runs are route-5 and its
sign-off; a finding whose fix did not land says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The trial routed globally with 29,126 overflow (M3 21,741), 11,869 of
       the vertical overflow in cells over the tile rows where M3 and M5 are
       blocked, while M7 was 6.7% used. The track count had found room,
       because it counted tracks in the edge strips and margins that the
       band cannot reach and took demand from another placement.
     - blocking
     - The global router takes the tiles out of M2 to M6, which moves the
       crossing wires to M7. Pins stand five tracks apart, so a bank's 256
       return bits spread over its width. The track count is kept as an
       estimate, and global-route overflow is the acceptance test.
     - route-5 global route (155,821 overflow) and route-5b (24,247, of it
       12,076 on M7 over the tile rows); not met
   * - F2
     - The plan places logic by data flow, but no script did: the return
       port nets crossed the south row, and the ten worst setup paths ran
       from ``rret_valid`` across the row (-114.6 ps on the trial).
     - major
     - The return is registered at its port (RTL, synth-2), and so is the
       request's ready (synth-3). Route-5 placed the return port registers
       above their pins in the south edge strip, which drew the return's
       east-west wiring into the 4.32 um strip and overflowed it (31,973
       horizontal overflow); route-5b leaves them to the placer and cuts
       the edge strips' rows. The operand registers, result assembly and
       APB logic are left to the placer; no fence. Not met as the plan
       states it.
     - route-5 and route-5b placement and global route (*Top route-5*)
   * - F3
     - The pin regions (20.3 um) pass only because they are no channels by
       definition, and the 8.40 um gap between the stacked register files
       kept its rows, so 236 cells sat in a channel.
     - major
     - The definition is the one the closure of the top set out: a gap that
       SRAM pin edges face and that holds rows is a placement region. Rows
       are now cut between stacked macros too, so that gap holds wiring
       only.
     - ``make check-channels`` on route-5, both fault cases
   * - F4
     - No estimate showed that the grid meets the top's 1.5% share. Route-4
       read 2.33% at ``u_rowstat_1``, and only the M5 straps over the macros
       had changed.
     - major
     - M5 over the macros at 2.16 um, and each tile draws its own run's
       power in the drop analysis, which route-4 left out. M7 straps every
       5.4 um were tried in route-5 and taken back in route-5b, since M7
       then overflowed by 40,403 over the tiles. The feed points are
       regenerated for the new outline. No drop analysis of the re-planned
       top has run.
     - sign-off ``ir`` and ``make check-ir`` on the first routed run of the
       new floorplan; not yet run
   * - F5
     - The chain's turn from tile 3 to tile 4 is 119 to 131 um with no
       repeater: ``u_tile_3/chain_out_sum[4]`` drives 23.4 fF (the tile closed
       against 8 fF) and ``u_tile_4/chain_in_sum[4]`` sees 136 ps of slew.
     - minor
     - Left to the top's repair, which buffers the turn in the east column.
       The tile's own load budget is not changed.
     - sign-off ``slack`` and ``electrical`` on route-5
   * - F6
     - Bank 3's pin region is 100 to 230 um from tile 6, and bank 2's from
       tile 5, so about 400 operand bits a tile run east-west through the
       crowded region at bank 0.
     - minor
     - Not changed in route-5. Reordering the columns so that each bank's
       region sits at the middle of its tile pair is the next step if the
       band's east-west overflow remains.
     - route-5 congestion report
   * - F7
     - The count gives 2,048 operand bits, but the tile has 460 band-facing
       pins, 3,072 operand bits in all with ``pv_v``, and no cut covers the
       turn or the clock and scan feeds to the edge strips.
     - minor
     - The count in the plan is corrected to the tile's pins.
     - *Plan*, section Tracks
   * - F8
     - The die is 0.7% under its area goal, and the tile outline follows
       from its cell area in 2.16 um steps, so about 10 um2 more tile cells
       change the top's outline and 100 um2 more stop the floorplan.
     - minor
     - The floorplan stops when the die exceeds 152,000 um2. The tile
       outline is not frozen; the tile is signed off and its views are
       released unchanged.
     - route-5 floorplan log
   * - F9
     - The plan does not say how the clock reaches the port registers in the
       edge strips, 270 um apart beyond the tile rows, and route-4 spread
       them 231 ps against 47 ps.
     - minor
     - Not designed in route-5: the clock stage's leaf balance evens them
       after the tree. The spread is read at sign-off.
     - sign-off ``clocks`` on route-5
