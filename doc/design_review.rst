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
     - bench runs ``test=workload`` (round trip near ``LEAD``, prints
       ``block_cycles``) and ``test=gaps``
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
     - Every clock gate's enable includes the reset.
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
