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
1.1's DEF 846 fill cells went, 807 came and 295 changed master. The
abstract LEF keeps its outline, all 977 pins and the M1, M8 and M9
obstructions, but the obstructions on M2 to M7 and the implant layers
differ, so ``eco-lef-check`` fails.

4 Not done
==========

Sign-off was not run on the ECO, nor the project's own checks. The scan
chains were not flushed in simulation. Chains 3 and 4 gained an odd
number of flops, so each inverts once more from scan_in to scan_out.
The stand-in patch ran through the whole chain on the first version of
the scripts only.
