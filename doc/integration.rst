Integration notes
=================

These notes are for the cluster that instantiates ``vsa_top``. Port behaviour
is in *Interface and behaviour*.

Memory port
-----------

* The memory must take one request a cycle and return one 1,024-bit row a
  cycle, in request order.
* The round trip from a request's transfer to its return must stay within
  ``LEAD`` cycles (128 after reset) for the engine to reach one key a cycle.
  A longer round trip is allowed and only slows the engine. ``LEAD`` can be
  raised to 255.
* The engine never has more than ``LEAD`` requests outstanding, so the
  memory side needs at most ``LEAD`` entries of return buffering for it.
* ``rret_ready`` never waits on ``res_ready``. The result stream can be
  stalled for any time without blocking returns, so the memory may share a
  path with the result writer.
* ``rst_n`` must also reset the cluster's side of the memory port: requests
  outstanding when ``rst_n`` asserts are dropped, and no return may follow
  the reset. Returns are not tagged, so a stale return would be taken as the
  next job's data.

Clocks and resets
-----------------

* ``clk`` at 1.0625 GHz and ``pclk`` at 200 MHz are asynchronous. The
  reset handling of the crossing assumes that three ``clk`` periods are
  shorter than two ``pclk`` periods, so that a reset reaches the core's half
  of the crossing before the APB registers change. Starts and status work at
  any ratio (the testbench also runs ``clk`` at 12 ns).
* Each reset must be held low for at least 8 cycles of the slower clock (40
  ns at the nominal ``pclk``). Either may be asserted alone at any time.
* Port budgets count from the mean clock arrival at the engine's port
  registers. The cluster's clock tree must balance to that insertion delay,
  which is given with the routed results in *Runs*. The tiles' flops are
  reached about 595 ps after the ``clk`` port at most.

Power
-----

* The engine's supply pins are its M7 straps. We assume the cluster's M8
  straps cross them at a pitch of 40 um and feed the engine only at those
  crossings; the drop figures rest on that.
* The engine's share of the static drop limit is 1.5% at the top plus 0.5%
  inside the tiles.
* No cell or wire below M6 lies in the 30 x 30 um at the northeast corner,
  which is left for the cluster's droop monitor.

Test
----

* 16 scan chains: ``scan_in[7:0]`` run through the eight tiles,
  ``scan_in[14:8]`` through the top's ``clk`` flops and ``scan_in[15]``
  through its ``pclk`` flops. Shift is timed at 10 ns on both clocks.
* ``scan_en`` must be 0 in functional operation.
