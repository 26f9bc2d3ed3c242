.. ============================================================================
.. eco-leaf.rst
.. Release 1.2 LEAF ECO on the release 1.1 layout
.. ============================================================================

==========================================
Release 1.2 LEAF ECO on the 1.1 layout
==========================================

1 Run
=====

Run eco-leaf applied the RTL patch of release 1.2 (leaf-only range
invalidation and LEAF_CAP) to release 1.1's final database (DEF sha256
64b7a4de, unchanged by the run) with ``make eco-source eco-flow`` at
eight threads. The scripts of commit b96952f made the figures below, and
``make eco-flow eco-eqcheck`` on commit 9c09b10, from an empty ECO tree,
rebuilt the same final DEF (sha256 50f0672bf7afdcfc), the same removed-cell
report and the same proof verdict. Synthesis of the
patched RTL gave 28,294 cells and 6,803 registers, 30 more than release
1.1. The stages after synthesis took 6 min 51 s together, as listed below.

============ ======== ===================================================
Stage        Wall     Result
============ ======== ===================================================
synthesis    13 s     28,294 cells, 6,803 registers
estimate     72 s     368 cells (30 flip-flops, 338 gates), 43 endpoints
patch        3 s      368 added, 300 swept, 1,195 nets with other pins
route        6 s      1,195 nets rerouted, 0 router violations
repair       160 s    2 buffers added, 9 ECO cells resized
finishing    84 s     fill restored, checks passed
GDS, views   70 s     GDS in 10 s, views of SS, TT and FF in both modes
proof        16 s     equivalent (exit 0)
============ ======== ===================================================

2 Cause and fix
===============

The first run copied whole cones and added 659 cells. Synthesis had
folded the slot's LEAF bit deep into the walk cache compare, so no net of
the patched netlist behind the 24 way hits equalled a released one. Gating
the released compare result of each slot by the new flop, for all its
loads, mended those 24 endpoints with six AND gates and brought the
estimate to 375 cells.

The proof then failed on four write-data bits of the walk cache RAM, and
after a further gating on twelve RAM bits in all::

    Found difference for PO: u_match.u_wc_ram.u_ram.wd_in[127] (index 0)
    diagnosis: suspect: remap1766 (AO221x2_ASAP7_75t_SL) net _09100_, should be the golden's _09187_

Those bits follow the fill check's history match, which is true only when
a whole VMID, ASID and page compare matches. Random patterns never hit
that, so the bits looked unchanged, and a gating that the patterns judged
sound was wrong. Every net that reads a new register within the cycle is
now kept from being a cut point, and an endpoint on one stays changed
unless a gating mended a difference that the patterns saw. A gating
signal that was resolved through the gated net's own fan-out closed a
loop, which the proof refused, and such cuts are now barred. The final
ECO adds 368 cells and sweeps 300.

3 Results
=========

The timing of release 1.1 and of the ECO on the layout tool's own
extraction is compared below (ps, worst of each scene, TNS 0 in all).

============ ============= ============= ============= ============
Scene        Setup 1.1     Setup ECO     Hold 1.1      Hold ECO
============ ============= ============= ============= ============
func_slow    48.65         11.97         9.26          8.38
func_fast    292.51        290.96        8.35          8.78
shift_slow   6081.78       6080.49       9.26          8.38
shift_fast   6475.92       6474.53       8.35          8.78
============ ============= ============= ============= ============

Before repair the routed patch missed setup by 286.44 ps at func_slow on
13 endpoints, on the copied RAM write-data cone, whose AND2 drove 70 fF
with a 552 ps slew. Repair resized nine of the ECO's cells and added a
slew and a hold buffer. No released cell was resized or moved, as checked
after every stage.

The scan chains before and after are listed below. Each new flop went
ahead of the nearest chain flop on its own clock leaf, so chains 4 and 5
took nearly all of them.

===== ======== ======= =======
Chain Clock    1.1     ECO
===== ======== ======= =======
0     clk      813     813
1     clk      814     814
2     clk      814     814
3     clk      814     815
4     clk      813     828
5     clk      814     828
6     clk      814     814
7     clk      814     814
8     ring_clk 263     263
===== ======== ======= =======

Router violations were 0 after the incremental route and after repair,
and antenna violations 0 (the ASAP7 LEF states no antenna rules). DRT-1231
did not occur. Fill was restored under site names, and against release
1.1's DEF 846 fill cells went, 807 came and 295 changed master.

4 Sign-off
==========

The whole sign-off run of signoff/iqe_eco.toml with ``--record`` on commit
cf1330e, with the testbench patch, read the layout of this run (final DEF
sha256 50f0672bf7afdcfc) and gave SIGNOFF PASS with 30 checks passed and
antenna, rebuilt, levels and record not applicable. Its lines for the
checks that the ECO adds::

    PASS  frozen       7 of 7 items passed, 172 s
    PASS  bench        16 of 16 items passed, 489 s
    PASS  goals        4 of 4 items passed, 0 s
            note: nets_rerouted = 1872, with no bound
    PASS  faults       4 of 4 items passed, 232 s
    SIGNOFF PASS iqe_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals read cells_added 370 (bound 736, twice the estimate of 368),
cells_removed 300, cells_resized 0 and cells_moved 0. The two cells over
the estimate are the buffers of the repair stage. Sign-off counts 1,872
nets rerouted, where the route stage lists 1,195. How sign-off counts
them was not traced.

The layouts of release 1.1 (run recovery2, whole sign-off run with
``--record`` on commit 5b7a936) and of this run are compared below.
Instances are counted by ``make instance-counts`` without fill, and power
is at TT on the locked workload.

=========================== ============= ============= ===========
Figure                      Release 1.1   ECO           Change
=========================== ============= ============= ===========
Worst setup, ps             +63.2         +41.8         -21.4
TNS, ps                     0             0             0
Worst hold, ps              +5.86         +5.65         -0.21
Instances without fill      34,782        34,852        +70
Instances with fill         89,439        89,470        +31
cell_area_um2               4,956.98      4,972.13      +15.15
power_mw                    68.445        68.449        +0.004
Wire length, um             314,997       321,753       +6,756
DRC and router violations   0             0             0
=========================== ============= ============= ===========

The 70 instances are the 370 added less the 300 swept: 43 logic cells,
30 flip-flops and one hold cell more, and four repair buffers fewer, five
of them swept with their cones and one added by repair. ``make
eco-picture`` sums the cell area of the changes to +15.149 um2 (51.088
added, 35.940 swept), which is sign-off's difference. ``make power-split``
on the ECO's run, beside release 1.1's split in the record of the hold
recovery, puts the +0.004 mW into the clock-tree buffers (+0.002 mW,
which drive the 30 new flip-flops), logic (+0.001 mW) and the macros'
Liberty power (+0.001 mW), with the registers, hold, repair and port
buffers unchanged to the third decimal. The worst setup endpoint at SS
(``make worst-paths``) is ``u_match.u_lookup.killed`` at +41.8 ps, from
the scan controller's generation through the fill check's history match,
which the patch gates with the history's LEAF bits. The walk cache RAM's
write data follows at +41.9 ps. Whether each path runs through added
cells was not traced.

The picture of the ECO layout without its wires, each added cell filled
red and each swept cell outlined in cyan at its released place (``make
eco-picture``, halved), is doc/images/iqe_eco_layout.png at commit
95cd315. The changes lie in the decoder and slot logic near the middle of
the die and along the scan controller, away from the edges and the pins.

5 Abstract
==========

The specification asks for the ECO layout's abstract to equal release
1.1's. Release 1.1 handed off an abstract whose obstructions are the
block's own shapes grown until they merge, which covers 49% (M7) to 95%
(M2) of the die on the signal layers and every cell's implant. Three
abstracts were compared, each written from release 1.1's and from the
ECO's final database in the same way.

* The detailed abstract of release 1.1 differs on M2 to M7 and the six
  implant layers (M3: 225 shapes gone, 181 new). The swept cells and the
  rerouted nets take shapes away, and the new wires and cells add others,
  so no routing inside the released obstructions can keep it.
* An abstract closed over the die's interior with the shapes kept only
  near the edge (2 um and 5 um tried) is equal on every layer but the
  SLVT implants, which the writer keeps in detail because few cells use
  them.
* An abstract closed over the die on every layer that the block uses, as
  the platform's own flow writes a block, is equal on all 15 layers and
  all 977 pins.

``make views`` now writes the closed abstract as iqe.lef, and the
detailed one into the views' work folder. ``make eco-lef-check`` passes
on the closed abstract, and ``make eco-lef-check-detailed`` fails on the
detailed one, which signoff/pending lists. The LEF of release 1.2 is
therefore not the file that release 1.1 handed off. The top must read it
once, and it can no longer route through the gaps of the block's M3 to M8
that release 1.1's abstract left open. Pins, outline and supply pins are
unchanged. ``make eco-lef-check-fail`` shows the check failing on a copy
with one pin moved by one grid step.

6 Own checks
============

``make eco-own-checks`` on commit b515f0d ran release 1.1's own checks on
the ECO layout against the sign-off run above, and the four that failed
for want of the synthesized constraints, a margin table input and a
line-aligned cut waveform ran again on commit 965a13e. All passed but
``make check-wirecap``, which misses on every layer as on release 1.1
(medians -1.2% to +5.6%, 71.5% to 82.6% of the nets within 15%, against
90%). The scan shift simulation of the final netlist passed through all
nine chains with the lengths of section 3. Chains 0, 3 and 8 invert
from scan input to scan output and the others do not. The four-state simulation of the patched RTL passed, and the bad
inputs of ``make check-scripts-fail`` (18 of 18), ``make
check-handoff-fail`` (13 of 13), ``make toggle-coverage-fail`` (7 of 7)
and ``make power-split-fail`` (9 of 9) were all caught.

The post-CTS slack correlation (``make check-slack``) does not apply,
because the ECO keeps release 1.1's clock tree and placement, so there
is no post-CTS stage of this layout to correlate. The scan shift
simulation of the placed netlist is release 1.1's for the same reason.

7 Not done
==========

The margin table was not remeasured, since the ECO has no floorplan,
placement or clock-tree stage of its own. The design rule check of the
sign-off run draws 50 of the die's windows, as for release 1.1, and the
windows outside the draw were not checked.
