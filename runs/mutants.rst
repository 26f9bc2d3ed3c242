.. ============================================================================
.. mutants.rst
.. Surviving mutants and the tests added for them
.. ============================================================================

=================
Surviving mutants
=================

1 Runs
======

The mutation check of the sign-off command was run on the testbench of five
commits, as listed below. The RTL did not change between them, so the same
mutants were drawn each time. Mutant numbers are those of the run in which
they are named.

=========== ====================================== ============ ============
Commit      Run                                    All (bar 26) Control (14)
=========== ====================================== ============ ============
b1f3985     whole sign-off run estimates           26 of 30     18 of 20
ba90d45     lock, design, bench, coverage, mutants 28 of 30     17 of 20
26cd5b8     whole sign-off run                     28 of 30     18 of 20
e5587a6     mutants                                29 of 30     18 of 20
e691db4     design, bench, coverage, mutants       29 of 30     18 of 20
=========== ====================================== ============ ============

The runs of e5587a6 and e691db4 printed ``29 of 30 caught`` and ``18 of 20
caught``. Their survivors are 23 (all), 95 and 101 (control). Number 95 is the change that
the earlier runs numbered 93 (the register read data reloaded on any queue
context response), and its number 93 is now a caught mutant of the register
decode.

2 Tests added
=============

Three tests were added for the survivors of run estimates, and a fourth for
mutant 7 later. Each was seen to fail with its mutation applied by hand to a
copy of the RTL and to pass on the RTL itself.

====== ==================================== =========================================
Mutant Test (run)                           Result
====== ==================================== =========================================
9      test_error_per_queue (errors)        caught in the run of ba90d45
12     test_single_page_turns (sync)        caught in the run of ba90d45
7      test_fill_cancels_writeback_loaded   survived in the run of ba90d45: the queue
       (ordering)                           never held more than two entries
7      test_fill_cancels_youngest_writeback caught in the run of e5587a6, by
       (ordering)                           ``test=ordering,seed=3``
====== ==================================== =========================================

Mutant 91 (the drop of ``xlt_req_ready`` before the first reserved cycle of
a new scan) was caught in run estimates by the ordering run's check of the
first four cycles of a scan. The new ordering tests moved the phase at which
that scan starts, and it survived in the run of ba90d45. A predicate enters
a slot in step with ``axi_rready``, which is high every other cycle, so a
test that only moves its release reaches two of the four phases at most,
and which two depends on the ring and AXI timing. test_scan_entry_phases
(scan_share run, commit 26cd5b8) moves the release one cycle per try until
the scan has started in all four phases, and fails with mutant 91 applied
to a copy of the RTL in both simulators.

The sign-off check mutates the RTL after synthesis has unrolled its loops,
and mutant 7 disables only the compare of the youngest of the four
write-back queue entries, where the first hand mutation had disabled all
four. test_fill_cancels_youngest_writeback (commit e5587a6) queues four
write-backs from a block of four sets under a lookup in every cycle, and
times the fill of the block's last set from the ready drop of a lone
write-back ahead of the block (bench README, section 5). With only that
compare disabled in a copy of the RTL, the fills offered 10, 13, 16 and 19
cycles after the drop are lost, and the ordering run fails for seeds 1 to 9
in the simulator and for seed 3 in Verilator. Two further copies of that
mutant with the scan pointer reset to set 100 or 201 fail in the same four
cases, so the aim does not depend on where the scans start. The RTL itself
passes all eleven runs.

3 Survivors that no port shows
==============================

The following survivors were traced through the RTL, and no sequence at the
ports was found that shows them.

====== =====================================================================
Mutant Reason
====== =====================================================================
23     Bit 8 of walk cache way 2 inverted on write. The compare slices read
       only bits 63:10 of each way, bits 9:0 are only carried through the
       read-modify-write, and scan_out is tied low in the RTL.
95     The register read data reloaded on any queue context response. It
       differs only for a write, whose response carries no data. (Number 93
       in the runs of b1f3985, ba90d45 and 26cd5b8.)
101    A slot's drain queue taken on the inverted retire condition. A sync
       can then be granted one or two cycles earlier, but its completion
       write still starts at least seven cycles after the retirement, after
       every lookup in flight has been answered, so the ordering rules hold
       either way. All eleven runs pass with it applied to every slot.
====== =====================================================================

4 Survivors at 1,052 ps
=======================

At 1,052 ps the mutation check cannot run, because run
``test=ordering,seed=3`` fails without a mutant (record of the first layout
at 1,052 ps, runs/grade950.rst, section 4). A copy of commit 05d7eb4 whose
design description leaves that run out gave 28 of 30 and 17 of 20, with
survivors 8 and 98 new beside 23, 95 and 101 above.

Both new survivors were then switched on in the mutant bench that sign-off
built for that copy, which holds every test of the bench, and run as
``+test=ordering +seed=3 +period_ns=1.052`` in the way that its
``mutants/runs/NUMBER.log.cmd`` repeats a run. The simulator's error limit
was raised (``+verilator+error+limit+1000``) so that the run goes on past
its first failure. The RTL and bench of that copy are those of commit
d7fa389. The results are listed below.

====== ================================================ =========================================
Mutant Change                                           Ordering run, seed 3
====== ================================================ =========================================
none   .                                                8 failures, all planned predicate entries
                                                        missed by one cycle (section 4 of the
                                                        record named above)
8      ``tc_set[i] == cancel_set`` stuck at 0 in the    the same 8, and the four fills offered
       write-back queue's kept ways                     10, 13, 16 and 19 cycles after the
                                                        beacon's drop lose their hit (4 bench
                                                        and 4 model failures)
98     ``age > AGE_LIMIT`` stuck at 1 in the lookup's   the same 8, and a fill nine predicates
       age count                                        old hits where it must miss
====== ================================================ =========================================

The ordering run therefore catches both, in cases that pass without a
mutant. Mutant 8 fails in the four cases of mutant 7 in section 2, for
which test_fill_cancels_youngest_writeback was written. Neither needs a new
test, and the bench is locked in any case. Survivors 23, 95 and 101 are those of section 3.

5 Survivors of release 2.1
==========================

The tag-port change of release 2.1 changed the RTL, so the check drew
another set of mutants, whose numbers 8, 23, 95, 98 and 101 name the same
changes as before. A copy of commit a2b76f8 whose design description leaves
the ordering run out gave 26 of 30 and 17 of 20, with survivors 0 and 6
new. Each new survivor was switched on in that copy's mutant bench and run
as ``+test=ordering +seed=3 +period_ns=1.052`` past its first failure, as
in section 4, and the same was done again for 8 and 98. The results are
listed below.

====== ================================================ =========================================
Mutant Change                                           Ordering run, seed 3
====== ================================================ =========================================
none   .                                                7 failures, all planned predicate entries
                                                        not reached
0      ``!slot_leaf[s]`` stuck at 1 in the walk cache   the same 7 and no other
       set match, for slot 4 alone
6      history entry 2's number match stuck at 0 in the the same 7, and fills whose predicate is
       fill check                                       two entries back in the history hit in
                                                        both caches where they must miss
8      ``tc_set[i] == cancel_set`` stuck at 0 in the    the same 7, and the fills offered 16 to
       write-back queue's kept ways                     25 cycles after the beacon's drop lose
                                                        their hit
98     ``age > AGE_LIMIT`` stuck at 1 in the lookup's   the same 7, and a fill nine predicates
       age count                                        old hits where it must miss
====== ================================================ =========================================

The ordering run catches 6, 8 and 98. Mutant 0 makes a leaf predicate in
slot 4 match walk cache entries, which no run reached: the crossbar gives a
predicate the lowest free slot, and the leaf run's directed cases hold at
most three predicates while walk entries of a leaf range are valid. The
leaf run now ends with test_leaf_slots, which holds a leaf scan in each slot
in turn, with walk entries of its range looked up in every cycle, and
requires that they keep hitting and stay valid after its sync. With mutant
0 on it fails in the round of slot 4. On a copy of commit fda1610 without
the ordering run the check gave 27 of 30 and 17 of 20, with survivors 6, 8,
23, 95, 98 and 101 and mutant 0 caught by the leaf run.

6 Error code kept in a core reset
=================================

With the reset of ``queue_error_code`` taken out of the register block
(the error flag still reset), a copy of commit 77532e2 passed every bench
run but the ordering run, whose miss is the one listed for the RTL itself
(sign-off ``--only bench``: 15 of 16 items passed). No run reset the core
while a queue held ERROR, so the stale code never reached a QCTRL read.
The errors run now ends with test_error_at_reset (commit c3d5bb8): four
queues stop with ILLEGAL, FETCH, COMPLETION and OVERFLOW, the core is
reset for two cycles and every queue's QCTRL is read, and the same is done
with the next four queues and a reset of one cycle. With the bench of
c3d5bb8 the faulty copy fails the errors run with ``QCTRL of queue 0 reads
code 1 with ERROR clear`` (14 of 16 items passed, the ordering run failing
as before), and the RTL passes it (15 of 16).

The fault now stands in the sign-off configuration as the planted fault
``error_code_kept_in_reset`` (tests/faults), which must fail the errors
run.
