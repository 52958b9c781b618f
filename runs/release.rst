ECO passes and release 1.0
==========================

ECO passes on the ECO's own extraction
--------------------------------------

The clean-checkout build of e73804b (runs/signoff_closure.rst) left 11 top
data pins over the 0.9 ns slew limit at sign-off's slow extraction, worst
``place3424/A`` at 1.069 ns. Its ECO had repaired 45 pins over 85% of the
limit on global-route estimates for the nets that it changed, and those
nets came out longer once routed.

**Second pass, tried on a copy of that build's top.** ``flow/common/eco.tcl``
was given an input and an output database (``ECO_INPUT``, ``ECO_OUTPUT``).
A later pass estimates the nets that it changes from placement, since the
antenna diodes of the pass before it leave global routes that no longer
match the pins (the RSZ-0074 stop of the first try). The second pass read
19 pins over 85% of the limit on its nominal extraction, where
``place3424/A`` read 0.96 ns against sign-off's 1.069 ns (about 1.11 times
more at the slow extraction), and repaired them with 22 buffers in 21 nets.
Its antenna rounds then went 8, 4, 2, 1 and 2 nets, and two nets stayed
over: ``scan_in[3]`` and ``scan_in[10]``, at the gates of ``wire4828`` and
``wire4832``, with a Metal2 ratio of 262.7. Both ran about 950 um on Metal2
at x 1404 to 1408 um, inside the 10.08 um core margin that the partition's
abstract leaves open below Metal5 beside the channel, where the channel's
Metal2 obstruction did not reach.

**Metal2 closed over the margins (commit 0c9a1c1).** The top's floorplan now
widens the channel's Metal2 obstruction by the margin read from the
partition abstract's own Metal2 obstruction (FLW-0034 prints it; FLW-0033
stops a floorplan that finds none). The ECO runs two passes.

**Working build of 0c9a1c1.** The top's routing stage needed one antenna
round (3 nets), and the ECO's first pass read 20 pins over 85% and 5
antenna nets, which one round cleared. Its input also read a setup slack of
-0.085 ns at the nominal extraction on a clock-crossing path with a
maximum delay of 7.5 ns: ``access_address[4]_reg`` (``ring_clk``) to
``ring_rdata[11]_reg`` (``clk_core``), arriving at 7.238 ns against 6.037 ns
in the build of e73804b. The top's placement had moved with the
partition's views (the partition's second ECO pass adds hold buffers), and
the register's output net carried 0.090 pF against 0.018 pF. The first
pass repaired setup at 13 endpoints; the second pass's input still read 29
pins over 85% and -0.085 ns, and it routed 156 nets again. The machine was
shut down during that pass, and a clean checkout of 0c9a1c1 that had
reached the top's detailed routing stopped with it; neither has a result.

**Third pass (commit 2636db5).** Since each pass's reroutes leave work for
the next, the ECO runs three passes (``ECO_PASSES`` in flow/back.mk), each
on the extraction of the one before. A pass whose input lies inside every
margin (no pin over 85% of the slew limit or over its capacitance limit,
setup and hold slack over 0.02 ns, no SRAM output over 85% of its load limit, no antenna net)
repairs nothing and routes nothing again. The last pass writes ``eco.odb``
and ``logs/eco.log``; the earlier ones ``eco1.odb`` and ``eco2.odb``.