.. ============================================================================
.. estimates.rst
.. Layout estimates and the two correlation targets
.. ============================================================================

======================================
Layout estimates and correlation
======================================

1 Runs
======

Two layouts of the frozen RTL were taken to GDS and through a whole sign-off
run each. Run outline (commit c57b1a0) has the 1.5:1 die. Run estimates
(commit b1f3985) has the same floorplan, with the layout tool's estimates
taken from the platform's extraction rules at every stage.

======================================= ============ ============
Figure                                  outline      estimates
======================================= ============ ============
Post-CTS setup slack, SS func           +43.2 ps     +55.6 ps
Sign-off setup slack                    +85.1 ps     +68.4 ps
Sign-off hold slack                     +11.7 ps     +11.9 ps
Post-CTS minus sign-off, median         -47.9 ps     -9.6 ps
Endpoints within 60 ps (bar 95%)        79.9%        100.0%
clk skew at the registers               55.5 ps      42.5 ps
Instances with fill                     94,053       92,517
Whole sign-off run                      PASS         PASS
======================================= ============ ============

2 Cause and fix
===============

With the per-layer RC table alone, the post-CTS estimate was pessimistic by
about 48 ps at the median. One output path showed where: its launch clock
arrived 17 ps later than extracted, its data took 21 ps longer, and the
capture clock gate's output came 14 ps early. The layout tool prices clock
trunks by their routing layers and ignores the clock wire setting, so that
setting could not correct it. Loaded with the platform's extraction rules,
its estimates follow extraction with coupling. Measured on the same clock
tree database, the share within 60 ps rose to 93.8%. Rebuilt with the rules
at every stage, the repairs no longer over-fix, and 1,999 of the 2,000 worst
endpoints lie within 60 ps.

The final stage had timed the block without wires, because extraction alone
does not reach the timer. It now writes and reads back a SPEF file, and its
worst hold (+12.2 ps at FF) is within 0.3 ps of sign-off's.

3 Not met
=========

The wire capacitance correlation still misses its bar on every layer from
M2 to M7::

    layer    nets   median   within      p10      p90  verdict
    M2         34    +7.8%    67.6%    -5.7%   +47.0%  FAIL
    M3        234    +7.6%    75.2%    -8.4%   +22.7%  FAIL
    M4        336    +1.3%    82.4%    -9.6%   +17.5%  FAIL
    M5        328    -0.6%    74.1%   -16.4%   +18.0%  FAIL
    M6        341    -2.6%    79.5%   -15.5%   +14.4%  FAIL
    M7        180    -3.0%    79.4%   -18.6%   +12.2%  FAIL

On the outline layout the global-route length of a net of 20 um or more was
within 15% of its routed length for 83.6% of the nets, and the extracted
capacitance per micron spread from 0.126 to 0.201 fF between the 10th and
90th percentiles, with coupling from 36% to 66% of the total. No estimate
from the global routes and a per-layer table can put 90% of the nets within
15% while the routes differ that much. The medians of M4 to M7 meet the 5%
bar; M2 and M3 do not.
