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
RTL by lines and branches. No toggle figure is claimed here.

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
