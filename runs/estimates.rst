.. ============================================================================
.. estimates.rst
.. Layout estimates and the two correlation targets
.. ============================================================================

======================================
Layout estimates and correlation
======================================

1 Runs
======

Four layouts of the frozen RTL were taken to GDS. Run outline (commit
c57b1a0) estimated wires from the first fitted RC table alone. Run estimates
(commit b1f3985) took the layout tool's estimates from the platform's
extraction rules in place of the table. Run table (commit b6bda1b) went back
to the fitted table, refitted as section 2 describes, with lone and crowded
capacitance per layer. Run table2 (commit 99f334c) is the same flow with the
table refitted on run table's own layout.

The sign-off figures come from the runs listed below. Each run that was
repeated on the same layout gave the same figures.

========== ======================================================================
Run        Sign-off runs on its layout
========== ======================================================================
outline    whole sign-off run of commit c57b1a0
estimates  whole sign-off runs of commits b1f3985 and 26cd5b8
table      ``signoff run --only slack`` alone
table2     ``signoff run --only slack``, then the whole sign-off runs of commits
           e2dae88 and b02b904 (with ``--record``, whose figures are in
           runs/signoff.csv) and of ``make signoff`` from a fresh clone of
           commit 648bc59, and the release run of commit df809b3
========== ======================================================================

The figures of the four runs are compared below.

======================================= ========= ========= ========= =========
Figure                                  outline   estimates table     table2
======================================= ========= ========= ========= =========
Estimates from                          table     rules     table     table
Post-CTS setup slack, SS func           +43.2 ps  +55.6 ps  +37.5 ps  +43.4 ps
Sign-off setup slack                    +85.1 ps  +68.4 ps  +62.5 ps  +77.6 ps
Sign-off hold slack                     +11.7 ps  +11.9 ps  +9.5 ps   +11.3 ps
Post-CTS minus sign-off, median         -47.9 ps  -9.6 ps   -21.9 ps  -27.3 ps
Endpoints within 60 ps (bar 95%)        79.9%     100.0%    99.5%     98.0%
Wire capacitance, worst layer within    .         67.6%     66.6%     66.7%
Wire capacitance, best layer within     .         82.4%     80.9%     84.8%
Whole sign-off run                      PASS      PASS      not run   PASS
======================================= ========= ========= ========= =========

2 Pre-route estimation on the fitted table
==========================================

2.1 Where the pessimism came from
---------------------------------

The placement estimate, which the placement and clock tree stages use,
prices a signal wire by one resistance and one capacitance per micron for
the whole block. The global-route estimate of the routing stage takes each
layer's values instead. The layout tool prices clock trunks by the layers
on which they will be routed at both stages and ignores the clock wire
values.

Each cause was measured on the clock tree database of run estimates against
its whole sign-off run (commit 26cd5b8), by changing one value of the table
at a time and timing the 2,000 worst endpoints again. The results are listed
below.

============================================== ============ ===========
Change to the first fitted table               Median (ps)  Within 60 ps
============================================== ============ ===========
None (signal wire 35.8 ohm and 0.178 fF a um)  -42.2        92.0%
Clock wire values set to zero                  -42.2        92.0%
Signal wire resistance set to zero             -5.8         97.8%
Signal wire capacitance 0.150 fF a um          -21.2        99.1%
M4 to M7 capacitance 20% lower (clock trunks)  -23.2        99.1% (1)
Signal wire 29.5 ohm and 0.160 fF a um         -20.4        98.5%
============================================== ============ ===========

(1) With the signal wire of the last row.

Signal wire resistance was the largest part. The first table fitted it
counting every net of 10 um or more once, and short nets carry twice the
resistance per micron of long ones, because of their vias and their use of
M2 and M3. The extraction of run estimates gives, per micron:

============== ======= ============ =============
Routed length  Nets    R (ohm/um)   C (fF/um)
============== ======= ============ =============
10 to 30 um    3,935   49.0         0.175
30 to 60 um    1,259   38.0         0.158
60 to 100 um   735     28.6         0.161
100 to 200 um  251     24.0         0.160
over 200 um    55      17.0         0.159
============== ======= ============ =============

The nets on the 2,000 worst paths run on every layer, with 45% of their
routed length on M5 to M7 (M2 12%, M3 20%, M4 22%, M5 16%, M6 20%, M7 9%),
close to the block as a whole. Their clock nets use M4 to M7 for 80% of
their length. The clock values made no difference, since the layout tool
does not read them.

2.2 Fix
-------

``make rc-fit`` now fits the placement wire values by least squares on
whole-net resistance and capacitance, so that each net weighs by its length,
as it does in the wire delay. That gave 28.7 ohm and 0.161 fF a micron for
signal wires. The estimate hook no longer loads the extraction rules, so
every estimate of the flow comes from the fitted table. On the same clock
tree database the new table put 98.7% of the endpoints within 60 ps. Rebuilt
with it, run table put 99.5% within 60 ps (median -21.9 ps), and run table2
98.0% (median -27.3 ps), which meets the specification's bar with the
specified table. The sign-off setup slack of the two runs was +62.5 ps and
+77.6 ps.

3 Wire capacitance correlation
==============================

3.1 Length and per-micron parts
-------------------------------

The estimate of each net of 20 um or more was split into its length part
(estimated against routed length) and its per-micron part (extracted
capacitance per routed micron against the estimate's) on run table2. The
length part is small. The estimated length lies within 15% of the routed
length for 87% to 100% of the nets on each layer (median +2% to +8%).
Layer by layer it differs more, since a median of 28% of a net's length is
estimated on another layer than the router uses, but the layers' values are
close. The per-micron part lies within 15% for only 62% to 86% of the nets.
The extracted capacitance per micron follows the net's coupling share,
which runs from 32% to 67% between the 10th and 90th percentiles. The 201
nets that the estimate puts over 15% high have a mean coupling share of
41%, and the 88 nets put over 15% low 64%, against 52% for the rest. The per-micron part
was worked on.

3.2 Attempts
------------

Three estimates that the flow can make before detailed routing were tried.
Each is judged by ``make check-wirecap`` on the routed block of its run,
whose global routes the estimate follows.

1. Extraction rules (run estimates, commit b1f3985). The layout tool
   foretells extraction from the platform's rules, coupling included.
2. Lone and crowded capacitance per layer (run table, commit b6bda1b). The
   layout tool scales each layer's capacitance between a lone and a
   crowded wire by how crowded the global routes around it are. The fit
   gives each layer both values, on the lone and crowded lengths that the
   estimate itself splits, so that the table carries each layer's coupling
   at this block's density. The table was fitted on run estimates and the
   check run on run table, so the figures are out of sample.
3. The same fit on the nets and layers that the table's own flow builds
   (run table2, commit 99f334c). The table was fitted on run table and the
   check run on run table2.

The per-layer figures of each attempt are listed below (median error,
then the share of nets within 15%).

====== ================ ================ ================
Layer  1 rules          2 lone/crowded   3 refitted
====== ================ ================ ================
M2     +7.8%   67.6%    +7.6%   70.0%    +10.2%  66.7%
M3     +7.6%   75.2%    +2.9%   76.7%    +3.3%   84.8%
M4     +1.3%   82.4%    +1.3%   79.3%    +1.4%   81.3%
M5     -0.6%   74.1%    +2.5%   66.6%    +1.4%   73.4%
M6     -2.6%   79.5%    -0.1%   80.9%    +0.0%   82.5%
M7     -3.0%   79.4%    -0.0%   73.4%    -0.7%   73.5%
====== ================ ================ ================

The lone and crowded values bring every median but M2's within 5%. M2
holds 20 to 34 such nets in each run, and its median moves by several
points between runs. No attempt puts 90% of the nets within 15% on any
layer.

3.3 Probes
----------

The following were measured in sample on the routed blocks of run table or
table2 and were not taken further:

* The fitted table without the lone and crowded split: 19% to 63% within
  15%.
* Estimates along the global-route cell centers instead of taut routes:
  24% to 63%, with a median error of up to +38%.
* The crowding values chosen to maximise the share within 15% on the same
  nets they were judged on: 75% to 81%.
* A term for each pin or each routed via: the fit gave it a weight of zero
  or near zero, and the shares moved by under 5 points.
* A crowding measure of the project's own, from each global-route cell's
  guide count: it correlates 0.39 with the coupling share, against 0.67 for
  the layout tool's own.

3.4 What limits it
------------------

The coupling of a wire is decided by which neighbouring tracks the detailed
router fills. The global-route cells are 0.57 um square, a few tracks each,
so the global routes tell how crowded an area is, not whether a given wire
gets a neighbour. On the routed block of run estimates, the errors of the
extraction rules' estimate and of the lone and crowded fit correlate 0.92
net by net, so both miss the same thing. The miss stays in
signoff/pending with the figures of attempt 3.

4 Not checked
=============

The layout of run table was timed by sign-off's slack check alone and was
never taken through a whole sign-off run, so its sign-off figures cover
setup and hold only. The layout of run table2 passed the whole sign-off
runs of section 1. The probes of section 3.3 were judged in sample and
never built into the flow.
