.. ============================================================================
.. coverage.rst
.. Coverage of the frozen RTL by the testbench
.. ============================================================================

==========================
Testbench coverage
==========================

1 Runs
======

The coverage check of the sign-off command (``signoff run signoff/iqe.toml
--only coverage``) measures the lines and branches of the RTL that the
eleven bench runs reach together. Its bars are 90% of lines and 90% of
branches. It was run on the testbench of four commits after RTL freeze, as
listed below, and passed each time.

=========== ============================================ ================== =================
Commit      Bench change                                 Lines              Branches
=========== ============================================ ================== =================
9e0df4d     fill over the youngest of four write-backs   1,067 of 1,073     476 of 486
                                                         (99.44%)           (97.94%)
4474f9a     ring reset stepped through a register read   1,069 of 1,073     478 of 486
                                                         (99.63%)           (98.35%)
8c90d71     core reset stepped across a register read    1,071 of 1,073     479 of 486
                                                         (99.81%)           (98.56%)
e691db4     walk cache fills that meet a scan read       1,071 of 1,073     479 of 486
                                                         (99.81%)           (98.56%)
=========== ============================================ ================== =================

The run of e691db4 (``--only design,bench,coverage,mutants``) printed:

.. code-block:: text

   lines 99.814 % (at least 90), 1071 of 1073 covered
   branches 98.56 % (at least 90), 479 of 486 covered
   note: 3 points in constant functions, or in code that constants switch off, are not counted

The check printed no toggle figure. It holds only emitted Verilog, and RTL
with no procedure or branch, to toggles, and it judged every module of this
RTL by lines and branches. The toggle figure of the same runs is measured
outside the check, in section 4.

The check joined CI with commit e8214bf (``CI_CHECKS`` in the Makefile). A
CI run of that commit from a fresh clone with an empty HOME passed in 299 s,
coverage included (137 s of it, run beside the bench and mutant checks).

2 Misses reached by new tests
=============================

The first run left three misses that the ports can reach. Two tests were
added to the bench for them, and each was seen to fail on a copy of the RTL
with the logic behind the miss broken.

* ``iqe_ring_node.sv:410`` and ``iqe_regs.sv:138``: a ring reset while the
  core carries out a request, whose response must then be discarded
  (interface specification, section 8.2). test_ring now steps a ring reset
  through a register read, and the next read must return its own data.
  With the discard removed, that read returned the old response's data.
* ``iqe_ring_node.sv:180``: a core reset that the ring side sees in the
  ring cycle between a request's last flit and its hand-over to the core.
  test_core_reset now steps a core reset one cycle at a time across a
  register read. Every read must be answered, and an answer that begins
  more than six ring cycles into the reset must carry ERROR. With the
  reset ignored in that ring cycle, three reads were answered without ERROR
  41 to 43 cycles into the reset.

3 Not reached
=============

Seven branches and two lines remain in ``coverage/uncovered.txt``. None of
them can be reached at the ports of the frozen RTL, for the reasons below.
They stay in the report as misses, with no exclusion.

=============================== ================================= ==============================================
Place                           Arm                               Reason
=============================== ================================= ==============================================
iqe_completion.sv:115,          else of the wait for the queue    the context memory answers every granted
iqe_fetch.sv:354,               context response                  request in the next cycle (iqe_qctx), so the
iqe_regs.sv:133                                                   wait state always finds the response
iqe_fetch.sv:373 and 374        default of the fetch turn state   six states in a three-bit code, and no input
                                                                  leads to the other two codes
iqe_lookup.sv:390,              else of a saturating wait counter each counter feeds an assertion whose bound
iqe_tag_arb.sv:249,                                               (72, 32 and 104 cycles) lies below its
iqe_writeback_queue.sv:176                                        saturation, so that arm is reached only after
                                                                  an assertion has failed
=============================== ================================= ==============================================

4 Toggle coverage
=================

``make toggle-coverage`` runs the eleven bench runs of ``design.json`` in the
simulator, with the same files, top ``iqe_tb``, plusargs and
``+period_ns=1.176``, and writes the activity (SAIF) of every net and
variable below ``iqe_tb.dut``. ``tests/toggle/toggle_coverage.py`` merges
the eleven runs and counts a bit as toggled when it rose and fell in one
run at least. It writes ``build/coverage/toggle.rpt`` and lists every bit
that did not toggle, with its class, in ``build/coverage/toggle_untoggled.txt``.
The specification sets no bar for toggle coverage, so the figure is reported
and not judged.

4.1 Bits counted
----------------

Every bit of every net and variable of the RTL instances inside the DUT is
counted. This includes registers, ports, unpacked arrays (such as the head
and tail counts of ``iqe_fetch``) and bits tied to a constant. A port is
counted in each instance that has it, so a signal that crosses a module
boundary is counted on both sides. Bits that drive nothing are counted as
well, because the script cannot tell them apart.

Tied bits are counted and also shown as a class of their own. The script
takes a bit as tied when the RTL drives it with a literal (an ``assign`` or
a port connection, such as ``axi_arburst`` or ``entry_valid`` of the
history comparators), when it is wired to such a bit, or when the bench
ties it at the DUT ports (``scan_en`` and ``scan_in``). A tied bit that
moves in any run stops the script. Constants made through parameters or
logic are not found this way and fall into the held classes.

The insides of the cell and macro models are left out, because they are
not RTL. They are listed below with their bits.

=================== ============ ==================================
Model               Bits         Instances
=================== ============ ==================================
ICGx1_ASAP7_75t_R   320          64 clock gates (``u_icg``)
fakeram_256x64      132,184      8 translation cache tag memories
fakeram7_64x256     16,905       walk cache memory
fakeram7_128x64     16,660       2 prefetch memories
fakeram_32x46       1,572        queue context memory
=================== ============ ==================================

4.2 Figure
----------

The run of commit 3d2fc8f gave the figures below.

================================= ===================== ===========
Count                             Bits                  Share
================================= ===================== ===========
all RTL bits                      41,157 of 58,260      70.64%
all RTL bits less the tied ones   41,157 of 58,024      70.93%
================================= ===================== ===========

The bits that did not toggle fall into the classes below.

============ ======== ==========================================================
Class        Bits     Meaning
============ ======== ==========================================================
tied         236      tied to a constant in the RTL or by the bench
one way      1,466    a single transition in a run, never two
held 0       14,200   never 1 in any run
held 1       480      never 0 in any run
through X    721      took both values, but only through X
============ ======== ==========================================================

The modules are listed below from the lowest figure up, with all their
instances together.

==================== ========== ======== ========= =========
Module               Instances  Bits     Toggled   Share
==================== ========== ======== ========= =========
iqe_regs             1          2,322    1,071     46.12%
iqe_sram_walk        1          521      267       51.25%
iqe_fetch            1          2,875    1,606     55.86%
iqe_pred_match       80         12,248   7,587     61.94%
iqe_sram_tag         8          1,112    714       64.21%
iqe_tag_arb          1          1,567    1,013     64.65%
iqe_match_way        12         10,416   7,062     67.80%
iqe_match            1          3,538    2,531     71.54%
iqe_clock_gate       64         256      192       75.00%
iqe_completion       1          578      435       75.26%
iqe_prefetch         1          854      652       76.35%
iqe_top              1          4,723    3,623     76.71%
iqe_scan_ctrl        1          1,750    1,361     77.77%
iqe_head_arb         1          2,541    2,062     81.15%
iqe_order_xbar       1          2,698    2,192     81.25%
iqe_lookup           1          1,707    1,392     81.55%
iqe_slot             6          1,998    1,655     82.83%
iqe_decode           1          4,564    3,791     83.06%
iqe_writeback_queue  1          380      356       93.68%
iqe_sram_prefetch    2          276      268       97.10%
iqe_ring_node        1          452      445       98.45%
iqe_qctx             1          308      307       99.68%
iqe_async_fifo       2          388      387       99.74%
iqe_sram_qctx        1          100      100       100.00%
iqe_sync_cell        12         88       88        100.00%
==================== ========== ======== ========= =========

Most misses are upper bits of wide fields that the bench keeps small. The
16-bit head and tail counts of the 16 queues never set bits 9 to 15 and
seldom bits 4 to 8, so 166 of the 256 bits of every copy of them stay at 0
(in ``iqe_regs``, ``iqe_fetch``, ``iqe_prefetch`` and ``iqe_top``). Bits 11
to 15 of ASID and VMID stay at 0 in every predicate and entry that the
comparators see, as do several upper VPN bits, and 127 of the 256 bits of
the walk cache's write and read data stay at 0. The clock gates miss only
their ``scan_en`` input, which the bench ties low. Lines and branches are
nearly all covered (section 1), so these misses are mostly data values
that no test drives rather than logic that no test reaches.

4.3 Direction of transitions
----------------------------

The activity gives the number of transitions of a bit between 0 and 1, not
their direction, and leaves out transitions into and out of X. Two rises
with X between them therefore count as a rise and a fall. ``make
toggle-coverage-waves`` dumps the same eleven runs as waveforms and counts
rises and falls apart. On commit 3d2fc8f the rises and falls of every bit
in every run added up to the transitions of its activity. On their own,
the opcodes, slots, ring and workload runs would have counted 10, 12, 12
and 10 bits wrongly (write-back queue entries and register read data that
pass through X). Each of these bits rose and fell in another run, so the
dumps gave the same 41,157 bits as the activity.

4.4 Runs and checks
-------------------

The runs are the simulator's, not the Verilator runs of the sign-off
command. The bench's traffic from other ring nodes is drawn with
``$urandom``, which takes the simulator's seed, so the target gives the
simulator each run's seed number. A run's stimulus can still differ from
the Verilator run of the same plusargs, and the two were not compared.
Every run ended with ``BENCH PASS``, and a run that does not stops the
target.

On this machine the eleven runs took 10.8 s in sequence with one thread
each, and the script took 6.4 s with four processes. ``make
toggle-coverage`` took 17 s and ``make toggle-coverage-waves`` 48 s.

``make toggle-coverage-fail`` gives the script seven bad inputs made from
the real activity and expects each to stop it with its own message. These
are a cut activity file, a garbled transition count, a missing run, times
that do not add up to the run's duration, a run with one bit fewer, a tied
``scan_en`` that toggles and a cut waveform dump. All seven stopped it on
commit 3d2fc8f. Both toggle targets are among the own checks of the whole
sign-off and are not part of CI.

