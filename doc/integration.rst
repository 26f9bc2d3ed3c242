.. ============================================================================
.. integration.rst
.. Integration notes for the hardened block
.. ============================================================================

==============================
Willowherb-IQE integration
==============================

1 Block
=======

``iqe_top`` is delivered as one hardened ASAP7 block of 188.136 um by
125.424 um (23,596.8 um2), 1.5 times as wide as it is high, with the wide side
north. Signals use M1 to M7, and the supply grid uses M8 and M9.

The figures in these notes come from run estimates (layout and whole
sign-off run of commit b1f3985).

2 Hand-off views
================

``make gds`` writes the GDS into build/iqe/7_gds, and ``make views`` writes
the other views below into build/iqe/views from the final database. Each Liberty view is written in a session of its own, with only
that corner loaded, and from a copy of the constraints without
``set_driving_cell``, so that no input buffer of the block's own constraints
is counted into the arcs.

=================== =========================================================
File                Contents
=================== =========================================================
iqe.gds             layout, with the fakeram macros as black boxes
iqe.lef             abstract with pins, obstructions and supply pins on M9
iqe_ss.lib          timing model at SS (0.63 V, 100 C)
iqe_tt.lib          timing model at TT
iqe_ff.lib          timing model at FF
iqe.v               routed netlist
iqe.spef            extracted parasitics of the routed block
iqe.sdc             functional constraints as the block was closed with
=================== =========================================================

The fakeram macros have no layout in the kit. The GDS holds their
abstracts only, so the top's merge must supply their layouts.

3 Pins
======

The pins are on the edges listed below, as placed in the routed layout.

=========== ===== ================= ==========================================
Interface   Pins  Edge              Place
=========== ===== ================= ==========================================
axi_        722   north, west half  M5 and M7, read channel over the prefetch
                                    SRAMs, write channel further east
xlt_        192   east              M4 and M6, between the tag macro rows
ring_       40    west              M4 and M6, middle of the edge, with
                                    ring_clk and ring_rst_n
clk, rst_n  2     south             M5, at the mouths of the south tag
                                    channels
scan_       19    south, west part  M5, scan_en, nine inputs and nine
                                    outputs
=========== ===== ================= ==========================================

Supply pins are the M9 straps, 0.6 um wide every 4.05 um, 45 for VDD and 46
for VSS. The top's grid must reach each strap from M9 or above.

4 Clocks
========

Each clock has one tree on x4 and larger buffers, rooted at its port. The
insertion delays below are at SS in functional mode, from the block's own
extraction (``make clock-report``).

=========== ========== =========================== ============
Clock       Registers  Insertion delay (ps)        Skew (ps)
=========== ========== =========================== ============
clk         6,522      218.5 to 261.1, mean 231.2  42.5
ring_clk    263        109.3 to 118.1, mean 111.9  8.8
=========== ========== =========================== ============

The port budgets of the constraints are given from the mean clock arrival at
the block's port registers, so a top that balances its clock to the block's
mean insertion delay sees the budgets as stated. The arrival spreads of the
port registers are listed below.

=========== ========== ============= ============================
Interface   Clock      Registers     Arrivals (ps)
=========== ========== ============= ============================
axi_        clk        408           226.6 to 235.6
xlt_        clk        192           231.9 to 245.4
ring_       ring_clk   263           109.3 to 118.1
=========== ========== ============= ============================

The budgets are 600 ps for the AXI ports and the other core ports, 420 ps for
the translation pipeline's ports, both against the 1176 ps core period, and
2.0 ns for the ring ports against the 5.0 ns ring period. Hold is judged
with zero external delay on every port.

5 Timing and power at sign-off
==============================

The block alone passes sign-off in both modes at SS and FF with 5% OCV and
the constraints' uncertainty (35 ps setup, 10 ps hold). Its worst slacks are
listed below.

=================== ============ =================================================
Figure              Value        Note
=================== ============ =================================================
Setup               +68.4 ps     worst over both modes and corners
Hold                +11.9 ps     worst over both modes and corners
Static drop         1.15%        VDD, 1.03% on VSS, with the macros' assumed
                                 power
Power               68.8 mW      at TT, from the bench's activity
=================== ============ =================================================

A flat top can read hold inside a block a few picoseconds worse than the
block alone, which the hold margin above must cover.

The macros' timing views are typical only, so paths through them are
estimates at SS and FF.

6 Resets and test
=================

Both resets are synchronous and active low and must be synchronized to
their clocks by the SoC. ``rst_n`` is also the AXI ARESETn and the
translation pipeline's reset. A reset of one domain alone leaves the other
consistent, so either may be asserted alone.

Scan uses nine chains: eight on ``clk`` (813 or 814 flip-flops each) and one
on ``ring_clk`` (263). Each chain inverts or not as listed by the scan shift
simulation (``make scan-shift-final``). Shift runs at 100 MHz on both clocks
with ``scan_en`` high, and ``scan_en`` must be 0 in functional mode.
