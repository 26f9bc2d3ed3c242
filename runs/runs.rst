.. ============================================================================
.. runs.rst
.. Table of flow runs and their outcome
.. ============================================================================

=====================
Willowherb-IQE runs
=====================

Each run of the flow that decided something is listed below, with the commit
it ran on. Slacks are at the SS corner with 5% derates and 35 ps setup
uncertainty, with ideal clocks before the clock tree. A dash means that the
stage was not reached, so the figure was not measured.

============================ ======= ========= ======== ======== ===== ======== ====== ========== ===========
Run                          Commit  Stage     WNS (ps) TNS (ps) Hold  Overflow DRC    Area (um2) Instances
============================ ======= ========= ======== ======== ===== ======== ====== ========== ===========
synth-slots4                 275d7a6 synthesis -33 (1)  .        .     .        .      11,543     25,327
place-slots4-west-clock (2)  .       placement -55.4    -162.8   .     0.10 (3) .      .          .
place-slots4-south-clock (2) .       placement +30.4    0        .     0.10 (3) .      .          .
place-slots4                 275d7a6 placement +78.3    0        .     0.10 (3) .      12,421     29,841
synth-slots6                 (4)     synthesis -32 (1)  .        .     .        .      11,941     28,246
place-slots6                 (4)     placement +146.8   0        .     0.10 (3) .      12,864     33,071
first-pass-turned            2e37ea5 route     +45.9    0        +34.5 306 (5)  13,078 13,449     .
first-pass                   (6)     final     +130.2   0        -22.2 306 (5)  0      .          93,441 (7)
grid-stacks                  5a343c1 final     +132.6   0        -18.7 63 (5)   0      13,402     93,995 (8)
outline                      c57b1a0 final     +74.9    0        +10.9 105 (5)  0      .          94,053 (9)
estimates                    b1f3985 final     +59.0    0        +12.2 113 (5)  0      13,360     92,517 (9)
eco-weak (11)                02109c2 final     +80.1    0        +3.7  92 (5)   0      13,210     91,370
table                        b6bda1b final     +46.7    0        +9.7  86 (5)   0      .          .
table2                       99f334c final     +73.8    0        +11.2 97 (5)   0      13,381     93,188 (10)
hold-m5 (12)                 .       final     +84.0    0        .     106 (5)  .      .          37,706 (13)
hold-m6 (12)                 .       final     +57.7    0        .     77 (5)   .      .          37,202 (13)
hold-m7 (12)                 .       final     +47.0    0        .     788 (5)  .      .          35,486 (13)
hold-m8 (12)                 .       final     +44.4    0        .     127 (5)  .      .          35,536 (13)
hold-m9 (12)                 .       final     +49.3    0        +8.2  100 (5)  0      13,026     89,427 (14)
recovery                     3061b5c final     +49.3    0        +8.2  100 (5)  0      13,026     89,427 (14)
recovery2                    5b7a936 final     +48.7    0        +8.4  104 (5)  0      13,025     89,439 (16)
place-m50 (15)               .       placement +152.2   0        .     .        .      12,865     33,305
eco-leaf (17)                9c09b10 final     +12.0    0        +8.4  .        0      13,040     89,470 (17)
grade950 (18)                5a053a5 final     +42.5    0        +2.92 160 (5)  0      12,965     89,753 (18)
grade950-keep-off (19)       .       final     +39.6    0        +2.61 184 (5)  .      .          34,548 (13)
port-hold-skew (20)          .       final     +47.0    .        +8.12 .        .      .          35,062 (13)
grade950b (21)               3116858 final     +39.9    0        +2.96 920 (5)  0      12,942     87,234 (21)
grade950c (22)               3d58ed6 final     +39.9    0        +8.17 920 (5)  0      12,943     87,262 (22)
tagport (23)                 32c45d8 final     +47.5    0        +8.49 159 (5)  0      12,938     87,960 (23)
============================ ======= ========= ======== ======== ===== ======== ====== ========== ===========

Notes to the table:

1. The synthesis figure is its own estimate of the layout, with the 90 ps
   synthesis margin on top of the uncertainty.
2. Runs on the first complete RTL, before its commit, with the lookup port
   outputs still gated by rst_n. They decided the pin placement of clk and
   rst_n.
3. Global placement overflow. Global routing was not run in the flow. One
   trial global route of the placed design gave no overflow at 15% usage.
4. The commit that sets NUM_SLOTS to 6 (see the record of the slot count).
5. Global-route edges over the adjusted capacity after repair, with no
   overflow reported by the global router.
6. The commit that flips the walk cache (see the record of the first
   routed pass).
7. Fill cells included (53,255 of them).
8. Fill cells included (54,570 of them). The whole sign-off run on this
   layout passed (see the record of the grid via stacks).
9. Final-stage timing read from the SPEF of the block's own extraction
   (earlier final figures had no wires). Fill cells included. The whole
   sign-off run passed on both (see the record of the estimates).
10. Estimates from the fitted RC table alone, with lone and crowded
    capacitance per layer (see the record of the estimates). Fill cells
    included. Sign-off's slack check passed on this layout and on that of
    run table, which was not taken further. The layout of run table2 passed
    the whole sign-off runs of commits e2dae88 and b02b904 (with
    ``--record``) with the same figures, and again in ``make signoff`` from
    a fresh clone of commit 648bc59 (release 1.0).
11. Clock tree and routing with a hold margin of -20 ps in place of 15 ps,
    then the ECO stage, which cleared 465 hold misses. Fill cells included
    (54,086 of them). The layout was not taken through a whole sign-off run
    (see the record of the ECO stage).
12. Hold recovery runs on the placement of run table2, each on the working
    tree ahead of the commit that holds its change (see the record of the
    hold recovery). Only the figures of that record were kept, so a dot in
    these rows means that the figure was not recorded.
13. Instances without fill.
14. Fill cells included (54,649 of them; 34,778 without fill). Run hold-m9
    gave the same final DEF as run recovery (sha256 ee72ffba45453442),
    which commit 3061b5c rebuilds. The whole sign-off run with
    ``--record`` on commit 3061b5c passed on it, but the post-CTS slack
    correlation did not (see the record of the hold recovery).
15. Placement with a setup margin of 50 ps in place of 45, on the working
    tree of commit 3763e19. No endpoint was under either margin, yet repair
    resized 6,250 cells (5,241 of them to another Vt) and added 65 buffers,
    so the margin stays at 45 ps and the run was not taken further (see the
    record of the hold recovery).
16. Setup repair after the clock tree limited to failing paths, on the
    placement and clock tree of run recovery. Fill cells included (54,657
    of them; 34,782 without fill). Final DEF sha256 64b7a4dea11ac41c, which
    commit 5b7a936 and every later commit rebuild, release 1.1 among them.
    Its whole sign-off run with ``--record`` on commit 5b7a936, the release
    run and ``make signoff`` from a fresh clone of the release passed (see
    the record of the hold recovery).
17. The release 1.2 ECO on release 1.1's final layout (see the record of
    the LEAF ECO), whose stages route only the touched nets, so no global
    routing overflow is given. Its instances hold 54,618 fill cells. Its
    whole sign-off run with ``--record`` on commit cf1330e passed, with
    setup +41.8 ps and hold +5.65 ps.
18. First layout at 1,052 ps, on release 1.2's floorplan, pins, grid and
    scripts with only the clock period and the crossing bound changed (see
    the record of the first layout at 1,052 ps). Area from ``make
    area-by-kind``. Fill cells included (54,676 of them; 35,077 without
    fill). The whole sign-off run of commit 05d7eb4 read this layout with
    setup +45.9 ps and hold +1.76 ps, and its bench failed at the new clock.
19. Run grade950 with the timed placement's own repair passes not kept, on
    a worktree ahead of commit 99ae4b0 and without the scan output buffers
    (see the record of the repair buffers and port hold chains at 1,052
    ps). In a sign-off run of slack, electrical, IR and power the
    electrical check failed ``scan_out[8]``, which drove its port from a
    flop without a buffer. The layout was not taken further.
20. Clock tree step that clocks input-port capture registers one tree level
    earlier, on a worktree of run grade950, on a local side branch that was
    never merged and is not in this repository (same record).
    Sign-off read setup +62.6 ps and hold +6.86 ps. A dot means that the
    figure was not recorded. The step was not adopted.
21. Both changes of note 19 and a buffer at each scan output (same
    record). Final DEF sha256 1d16d386659ff8b7. Area is sign-off's
    cell_area_um2 with the macros. Fill cells included (52,775 of them;
    34,459 without fill). Its whole sign-off run with ``--record`` on
    commit 3116858 gave SIGNOFF OPEN, with setup +52.2 ps and hold
    +0.85 ps, and with the bench items of signoff/pending open. Run
    grade950c (note 22) took its place as the layout of release 2.0.
22. Run grade950b with the ECO stage repairing hold under its 8 ps margin
    (commit d9fc34a), rebuilt from the routed stage on (same record,
    section 5). The ECO stage added 22 hold cells and routed 44 nets
    again. This is the layout of release 2.0, final DEF sha256
    5b2a96ff65b54174. Area is sign-off's cell_area_um2 (4,978.7) with the
    macros. Fill cells included (52,781 of them; 34,481 without fill). Its
    whole sign-off run with ``--record`` on commit 3d58ed6 gave SIGNOFF
    OPEN, with setup +51.8 ps and hold +7.00 ps, and with the bench items
    of signoff/pending open. ``make signoff`` from fresh clones of commits
    808ae45, 19f7d87 and 57b76ec rebuilt the same final DEF.
23. The flow of release 2.0 on the RTL of the tag-port change (commit
    32c45d8), from an empty build folder (record of the tag-port change of
    release 2.1, runs/tagport.rst). The ECO stage added 18 hold cells and
    routed 36 nets again. This is the layout of release 2.1, final DEF
    sha256 532c3b5c03e254b6. Area is sign-off's cell_area_um2 (4,973.9)
    with the macros. Fill cells included (53,485 of them; 34,475 without
    fill).

Area is the standard-cell and macro area reported by the stage, macros
(7,964 um2) included. Hold, routing overflow and DRC are not measured before
the clock tree and routing.
