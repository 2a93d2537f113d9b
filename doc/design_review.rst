.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

=====================================
Whitney-SF stash slice: design review
=====================================

1. Method
=========

The architecture was reviewed against the requirements alone, by working
concrete cases through it in normal operation, at its limits, under errors and
across mode changes, and by recomputing its budgets. Only faults that could be
shown with a failing case were kept. The architecture was then fixed, and the
fixes are part of "Whitney-SF stash slice: specification" and "Whitney-SF
stash slice: interface datasheet". A finding is serious when it gives wrong
data, loses coherence or misses a target, and moderate otherwise. Each
covering test or run stays planned until it has run, and its status is
updated when it lands. Later work that changes the architecture is reviewed
in the same way.

2. First review
===============

The first review gave the findings of the next table.

+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| ID     | Failing case                               | Severity  | Fix                                      | Covered by                     | Status                       |
+========+============================================+===========+==========================================+================================+==============================+
| DR-1   | Nothing wrote the 56 filter SRAMs after    | serious   | After a mesh reset each bank sweeps its  | Four-state reset check.        | passes (runs ``resets`` and  |
|        | reset. The first fill read power-up        |           | 256 sets with invalid, correctly encoded | ``resets``: first hint and     | four-state check)            |
|        | contents, in which some ways decoded as    |           | rows (256 cycles). Ready and credits     | first fill in the cycle after  |                              |
|        | uncorrectable and the rest as live entries |           | stay low until the sweep and the         | ready, from a random start     |                              |
|        | with random tags. These became victims,    |           | settings fetch have ended. Leaving scan  | state.                         |                              |
|        | back-invalidations went out to random      |           | needs a mesh reset.                      |                                |                              |
|        | addresses, and in simulation               |           |                                          |                                |                              |
|        | ``mesh_stash_target`` became unknown.      |           |                                          |                                |                              |
|        | Leaving scan mode did the same.            |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-2   | A way with a double error was re-encoded   | serious   | Uncorrectable ways are written back raw, | ``ecc``: double error in a     | passes (run ``ecc``)         |
|        | at write-back, so the next read found a    |           | take part in no hit or victim choice,    | tag, two reads of the set,     |                              |
|        | clean codeword. The way then tracked a tag |           | are counted on every read and set a      | ``ECC_UNCORR`` up by 2, hint   |                              |
|        | that no core holds, the real line went     |           | sticky status bit.                       | to the LLC, status bit set.    |                              |
|        | untracked and was never back-invalidated,  |           |                                          |                                |                              |
|        | and the error was counted once.            |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-3   | Hints H1 to H3 waited on one tracker       | serious   | An entry stays live and matching until   | ``race``: three hints waiting  | passes (run ``race``)        |
|        | entry. The acknowledge freed the entry at  |           | its waiting hints have left, and they    | on one entry, a fourth one     |                              |
|        | once, so a younger hint H4 to the same     |           | leave in the order in which they were    | cycle after the acknowledge,   |                              |
|        | line matched nothing and reached the LLC   |           | checked.                                 | per-line LLC order in the      |                              |
|        | ahead of them, and the LLC was left with   |           |                                          | scoreboard.                    |                              |
|        | older data.                                |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-4   | No input carried the slice number, so the  | serious   | Static input ``strap_slice_id[5:0]``.    | ``overflow``: each             | passes (runs ``overflow``    |
|        | 6 address bits implied by the slice hash   |           | The top rebuilds the address from slice, | back-invalidation address      | and ``mixed`` at slices 0    |
|        | could not be rebuilt, and all              |           | bank, set and tag.                       | equals the evicted line.       | and 45)                      |
|        | back-invalidations and tracker matches     |           |                                          | ``mixed`` at slices 0 and 45.  |                              |
|        | used a wrong address.                      |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-5   | A hint read core 12 as owner, core 12 then | serious   | Mesh rule that a core passes a stash for | Message model, both orders at  | passes (message model, run   |
|        | evicted the line, and the stash reached a  |           | a line it no longer holds to the LLC.    | the core. ``credits``: hint    | ``credits``)                 |
|        | core that no longer held it. A             |           | The egress holds a back-invalidation     | and overflowing fill in one    |                              |
|        | back-invalidation could also overtake a    |           | behind every older stash to its line     | set with stash credits         |                              |
|        | stash still in the line buffer read stage  |           | from the tracker check on.               | withheld. Scoreboard checks    |                              |
|        | or on the mesh.                            |           |                                          | that held lines are tracked.   |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-6   | The request hop carried the bank hash and  | serious   | The bank hash moves ahead of the intake  | The top's timing after its     | met in the routed top at all |
|        | the 450 to 540 um route to the far         |           | register (478 ps free on the west, 388   | ECO, and flat timing at SS of  | four instances, setup +2.7   |
|        | partition in one cycle, about 525 to 567   |           | ps on the east). The hop is register to  | all ``req_`` and ``rsp_``      | ps and hold +8.0 ps worst of |
|        | ps with OCV against 475 ps, while the      |           | register. The partition keeps 190 ps     | paths at all four instances.   | SS, FF and TT after the ECO  |
|        | ports were also said to be registered on   |           | for its inputs and 180 ps for its        |                                | (run stash_slice_route_3).   |
|        | both sides.                                |           | outputs, and the top side the rest.      |                                | Sign-off slack and flat      |
|        |                                            |           | Results are registered at the top on     |                                | timing with the sign-off     |
|        |                                            |           | arrival, and the pick among the banks    |                                | runs                         |
|        |                                            |           | has a cycle of its own.                  |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-7   | The clock budget gave 330 ps to the far    | serious   | 300 ps at the top and 300 ps in the      | Clock check over both levels   | partition's own tree 212 to  |
|        | partition pin and 250 ps inside it, where  |           | partition, derated at SS, with the       | on the routed layouts, at SS   | 240 ps at SS, routed (run    |
|        | a partition of this size needs about 300   |           | outline shrunk. SRAM clock pins on the   | and FF.                        | filter_part_clock_2). Over   |
|        | ps inside, so with derates the total       |           | register tree, trunk on M6 and M7.       |                                | both levels measured by the  |
|        | passed 645 ps. SRAMs on a macro tree of    |           |                                          |                                | clock check with the         |
|        | their own spread 165 ps, over the 120 ps   |           |                                          |                                | sign-off runs                |
|        | skew limit.                                |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-8   | Settings crossing as held words were lost  | moderate  | Each reset is synchronized into the      | ``resets``: each reset alone   | passes (runs ``resets``)     |
|        | or sampled while changing when one domain  |           | other domain, the crossing is a          | in mid-traffic and in each     |                              |
|        | alone was reset, and an AHB access during  |           | four-phase handshake whose held data is  | cycle of a handshake, then an  |                              |
|        | a mesh reset hung instead of returning     |           | not reset while it is open, and the      | access in the first cycle      |                              |
|        | ERROR, because neither domain saw the      |           | settings are fetched after a mesh reset. | after release.                 |                              |
|        | other's reset.                             |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-9   | An acknowledge sent before a mesh reset    | moderate  | The mesh stop is reset with              | ``resets``: mesh reset with    | passes (runs ``resets``)     |
|        | arrived after it and freed a reused        |           | ``rst_mesh_n``, as the integration notes | back-invalidations             |                              |
|        | tracker entry, so a hint to the new line   |           | state.                                   | outstanding, the mesh model    |                              |
|        | went to the LLC early.                     |           |                                          | reset with it, no stale        |                              |
|        |                                            |           |                                          | acknowledge.                   |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-10  | A way-disable mask of all ones left a fill | moderate  | Such a write completes with ERROR and    | ``regs``: the all-ones write,  | passes (run ``regs``)        |
|        | with no victim.                            |           | changes nothing. Disabled ways are still | then a fill to a full set.     |                              |
|        |                                            |           | compared and updated, but never          |                                |                              |
|        |                                            |           | allocated.                               |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-11  | The throughput run started from an empty   | moderate  | The workload fills every way first and   | ``workload``:                  | passes (run ``workload``,    |
|        | filter and overflowed about 2.6 sets in    |           | runs with a 48-cycle acknowledge model.  | ``hint_rate_pct`` and          | both rates 99 to 100)        |
|        | all, so the tracker and the acknowledge    |           | The tracker is sized for that load       | ``update_rate_pct`` at least   |                              |
|        | loop were never loaded at the measured     |           | (R2-5).                                  | 99 with a full filter.         |                              |
|        | rate.                                      |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-12  | The 400 x 460 um outline gave 194 um       | moderate  | Partitions of about 166 um and a die of  | Floorplan check in CI:         | partition utilization 62% at |
|        | partitions at about 45 to 51% utilization  |           | about 344 x 404 um, recomputed from      | partition utilization 62%,     | floorplan (run               |
|        | instead of 62%, and lengthened all routes  |           | trial synthesis. SRAM columns of at most | channels at most 12 um, aspect | filter_part_place_2), die    |
|        | and clock branches.                        |           | three.                                   | at most 1.2.                   | 376.7 x 442.8 um with aspect |
|        |                                            |           |                                          |                                | 1.175 and 12 um channels     |
|        |                                            |           |                                          |                                | (run stash_slice_route_3),   |
|        |                                            |           |                                          |                                | outline fixed at RTL freeze  |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-13  | Timing checked at the far instance named   | moderate  | Setup at all four instances, hold at the | Flat timing, reported per      | flat timing script in place, |
|        | the wrong instance for the update, result  |           | nearest. Hint requests at the west end   | instance at both corners.      | results with the sign-off    |
|        | and eviction ports, and hold is worst at   |           | and update requests at the east end of   |                                | runs                         |
|        | the nearest instance.                      |           | the partition's south edge.              |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-14  | The top grid used M8 and M9, above the     | moderate  | Each grid stays within its own layers,   | Sign-off drop check at both    | each grid within its own     |
|        | top's M7 limit, and an even 1.5/1.5% drop  |           | with supply pins on M6 and M7. The split | levels, with the top fed at    | layers, the top's feed       |
|        | split gave the partition far more than it  |           | is 1.0% in the partition and 2.0% at the | the SoC's strap crossings.     | points on the SoC's 40 um    |
|        | needs.                                     |           | top, with the top's feed points on a 40  |                                | grid, written from the final |
|        |                                            |           | um grid.                                 |                                | DEF. Static drop with the    |
|        |                                            |           |                                          |                                | sign-off runs                |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-15  | Choosing ``WAYS`` nearest 62,000 cells     | moderate  | SRAMs a bank = ceil(56 x ``WAYS`` / 64), | Trial-synthesis record with    | recorded (run                |
|        | could pick 9 or 10 ways without saying     |           | stated with the sizing rule.             | cells and macro count for the  | filter_part_synth_1)         |
|        | that a bank then needs 8 or 9 SRAMs.       |           |                                          | chosen ``WAYS``.               |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| DR-16  | The back-invalidation's wait for older     | moderate  | The mesh rules state that each channel's | Message model deadlock check.  | passes (message model, run   |
|        | stashes made tracker progress depend on    |           | credits return whatever the others do    | ``credits``: stash credits     | ``credits``)                 |
|        | stash credits, while the tracker was said  |           | and that acknowledges are always taken.  | withheld for 1,000 cycles,     |                              |
|        | always to drain.                           |           |                                          | then returned.                 |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+

3. Second review
================

A second review of the settled architecture gave the findings of the next
table.

+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| ID     | Failing case                               | Severity  | Fix                                      | Covered by                     | Status                       |
+========+============================================+===========+==========================================+================================+==============================+
| R2-1   | Cores 4 and 5, both of group 1, hold line  | serious   | An evict never clears a sharer bit. It   | Message model with both cores  | passes (message model, runs  |
|        | L, and the entry is OWNED by core 5. Core  |           | frees the entry only in state SOLE with  | in one group. ``workload`` and | ``workload`` and ``race``)   |
|        | 5 evicts, the evict cleared group 1 and    |           | the evicting core as owner, and OWNED    | ``race`` scoreboards.          |                              |
|        | freed the entry, and core 4's copy was no  |           | becomes SHARED.                          |                                |                              |
|        | longer tracked, so a later overflow of     |           |                                          |                                |                              |
|        | that set sent it no back-invalidation.     |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| R2-2   | Hint H1 for L goes to core 3, which has    | serious   | Mesh rule that stashes to one line take  | Message model with two hints   | passes (message model,       |
|        | evicted L and passes the data to the LLC.  |           | effect in issue order, forwards          | and a delayed forward.         | testbench mesh model)        |
|        | H2 for L, issued later, goes to the LLC    |           | included.                                | Testbench mesh model.          |                              |
|        | directly and arrives first, and the        |           |                                          |                                |                              |
|        | delayed forward of H1 then overwrites      |           |                                          |                                |                              |
|        | newer data at the LLC.                     |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| R2-3   | The initial credits were defined two ways. | serious   | The mesh stop's update and acknowledge   | ``resets``, ``credits``.       | passes (runs ``resets`` and  |
|        | A mesh stop that starts with 8 update      |           | counts start at zero, and the slice      |                                | ``credits``)                 |
|        | credits can send an update during the      |           | pulses 8 and 4 once it is ready. The     |                                |                              |
|        | 256-cycle sweep, where it is lost, and one |           | slice's own outbound counts start full   |                                |                              |
|        | that also receives the slice's 8 pulses    |           | (stash 8, back-invalidation 4).          |                                |                              |
|        | holds 16.                                  |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| R2-4   | The models had two addresses and one set   | moderate  | Three addresses and two ways, with cover | Message and pipeline models,   | passes (both models, covers  |
|        | of two ways, so a set never overflowed,    |           | statements for an overflow, a waiting    | covers reached.                | reached)                     |
|        | and no victim, tracker entry or waiting    |           | hint and two live entries for one line.  |                                |                              |
|        | hint was ever reached.                     |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| R2-5   | With the filter full and half the updates  | serious   | One shared pool of 32 entries, reserved  | ``workload`` measures the hint | passes (run ``workload``)    |
|        | fills, each bank needs a victim every 16   |           | for each fill when it is sent to its     | and update rates.              |                              |
|        | cycles, and an entry is held about 52 to   |           | bank.                                    |                                |                              |
|        | 54 cycles. Four fixed credits a bank are   |           |                                          |                                |                              |
|        | then busy 3.3 of 4 on average, random      |           |                                          |                                |                              |
|        | arrivals often find all four taken, and    |           |                                          |                                |                              |
|        | the waiting fill blocks its bank.          |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| R2-6   | A fill to a set in which no enabled way is | moderate  | Nothing is allocated, and the filled     | ``ecc``.                       | passes (run ``ecc``)         |
|        | usable has neither a free way nor a        |           | line itself is back-invalidated through  |                                |                              |
|        | victim, and had no outcome.                |           | the tracker.                             |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+

4. Functional ECO 1
===================

Functional ECO 1, the ``CLEAR`` register, changes the architecture of the
settings crossing, so its specification was worked through in the same way
before the patch was written. It gave the findings of the next table. The
run named in the last column is the ECO's own: ``clear`` is the bench run of
the patched copy, and the proof is the equivalence check of the ECO'd
netlist. The outcome of E1-1 cannot be seen at the ports, because the cycle
that applies a clear is internal: the ``clear`` run checks that each
counter loses events up to one point and counts them from the next, but a
design that counts the event of that cycle on top of the clear passes that
check. The register block of the patched copy therefore asserts the
outcome (``clear_ecc_wins_a``, ``clear_race_wait_wins_a`` and
``clear_ack_stray_wins_a``): in the mesh cycle after a clear, each group
that it names reads zero. With any one of ``RACE_WAIT``, ``ECC_CORR`` or
``ACK_STRAY`` counting the event of the clear's cycle on top of the clear,
the ``clear`` run fails on that group's assertion and the other 15 runs
pass (run stash_slice_eco1_probe_1).

+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| ID     | Failing case                               | Severity  | Fix                                      | Covered by                     | Status                       |
+========+============================================+===========+==========================================+================================+==============================+
| E1-1   | A counter event in the cycle that applies  | moderate  | The clear wins: the counter loads 0 in   | ``clear``: event in the        | passes (run ``clear``; a     |
|        | the clear had no defined outcome: it could |           | that cycle and the event is lost. An     | capture cycle and one cycle    | design that counts on top    |
|        | be counted or lost, and software could not |           | event one cycle later is counted.        | later, for each counter; the   | fails, run                   |
|        | tell how many events a cleared count       |           |                                          | register block asserts that    | stash_slice_eco1_probe_1)    |
|        | holds.                                     |           |                                          | each group reads 0 after a     |                              |
|        |                                            |           |                                          | clear.                         |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| E1-2   | A clear owed at a mesh reset was sent      | moderate  | Owed clear bits are dropped while the    | ``clear``: clear owed at a     | passes (run ``clear``)       |
|        | after it, with the settings that the mesh  |           | mesh domain is seen in reset, and by a   | mesh reset, events counted     |                              |
|        | side fetches, and cleared events counted   |           | fabric reset.                            | after it survive.              |                              |
|        | after the reset.                           |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| E1-3   | A write during an open send changed the    | serious   | Clear bits are copied beside the word at | ``clear``: write while a       | passes (run ``clear``)       |
|        | clear bits that the mesh side was taking,  |           | the start of a send and held until the   | transfer is open. Handshake    |                              |
|        | so a synchronizer could see a bit change   |           | next start. The hold and capture         | assertions in every run.       |                              |
|        | under an open request.                     |           | assertions of the crossing cover them.   |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| E1-4   | Two writes before a send, or a write in    | moderate  | Owed bits OR together, and a write in    | ``clear``: two writes before   | passes (run ``clear``)       |
|        | the cycle that starts a send, could lose   |           | the start cycle stays owed for the next  | the next transfer.             |                              |
|        | the earlier or the later bits.             |           | send.                                    |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| E1-5   | Software reading right after the write saw | minor     | The datasheet bounds the wait: 64 cycles | ``clear``: every read from 64  | passes (run ``clear``)       |
|        | the old count, with no bound given.        |           | of ``clk_fabric`` after the data phase.  | cycles on shows the cleared    |                              |
|        |                                            |           |                                          | count.                         |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| E1-6   | Software could not tell a slice with the   | minor     | ``ID`` bits 7:0 read 0x02 with the ECO.  | ``regs`` and ``clear``.        | passes (``regs``, ``clear``) |
|        | ECO from a release 1.0 slice, where a      |           |                                          |                                |                              |
|        | write to 0x24 gets ERROR.                  |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| E1-7   | The gates that the ECO script builds by    | serious   | The equivalence checker proves the       | Equivalence of the ECO'd       | passes (stash_slice_eco1_1)  |
|        | hand could differ from the patched RTL,    |           | ECO'd netlist equal to the patched RTL,  | netlist, and its self-test     |                              |
|        | for example a flop that holds its          |           | and fails it against the release 1.0     | against the 1.0 RTL.           |                              |
|        | complement.                                |           | RTL.                                     |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| E1-8   | The 13 new flops are not on a scan chain.  | minor     | None in this ECO: the chains of the      | Scan shift of the ECO'd top    | open, accepted for release   |
|        | Stuck-at faults in the clear logic are not |           | release keep their order and length.     | (chains unchanged).            | 1.1                          |
|        | reached by scan patterns.                  |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+

5. Speed grade 1300
===================

Speed grade 1300 runs release 1.1's function at a 1.3 GHz mesh clock
("Whitney-SF stash slice: specification", section 14). It changes the
architecture's budgets, so its plan was worked through in the same way,
against the requirements and the released architecture, for faults against
its budgets at 769 ps. It gave the findings of the next table, and the
fixes are part of the specification's section 14. The status column gives
the run that covers each finding.

+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| ID     | Failing case                               | Severity  | Fix                                      | Covered by                     | Status                       |
+========+============================================+===========+==========================================+================================+==============================+
| G-1    | A boundary split of about 590 ps at the    | serious   | The partition keeps its released shares, | The grade's partition          | closed: the partition's      |
|        | top and 160 ps in the partition shared out |           | 190 ps for its inputs and 180 ps for its | sign-off, setup and hold at    | sign-off passes its ports at |
|        | 750 of the 769 ps and cut the partition's  |           | outputs. The top side takes 579 and 589  | its ports at every corner.     | every corner, setup +1.19 ps |
|        | share by about 20 ps. The partition's      |           | ps, which the partition's sign-off       | Flat timing per instance at SS | and hold +0.21 ps, and flat  |
|        | worst path, an input port to its intake    |           | configuration holds as its port budgets  | and FF.                        | timing per instance passes   |
|        | register at +0.84 ps setup and +1.16 ps    |           | (``input_ns`` 0.579, ``output_ns``       |                                | at SS and FF (run release_5) |
|        | hold in release 1.1, went to about -19 ps. |           | 0.589). The whole 64 ps falls on the top |                                |                              |
|        | Making it 19 ps faster at SS makes it      |           | side and inside each level.              |                                |                              |
|        | about 12 ps faster at FF, so hold failed   |           |                                          |                                |                              |
|        | by about 11 ps.                            |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| G-2    | The budgets inside the slice's ports (414  | moderate  | The budgets inside the slice are given   | Port items of the grade's top  | closed: the top's sign-off   |
|        | ps west, 324 ps east) left out the 5% OCV  |           | net of that OCV, which leaves 385 ps     | sign-off at SS. Port paths of  | passes every port item at    |
|        | on the port register's clock, which the    |           | west, 295 ps east and 862 ps on the AHB  | flat timing.                   | SS, and the port paths of    |
|        | mean-arrival reference does not share,     |           | ports.                                   |                                | flat timing pass (run        |
|        | about 29 ps on 588 ps of insertion. An     |           |                                          |                                | release_5)                   |
|        | east intake path sized to 324 ps failed by |           |                                          |                                |                              |
|        | about 29 ps.                               |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| G-3    | Placing the result queues beside the       | moderate  | Registers stay in their places in the    | Placed trial at 769 ps with    | closed: the path from +10.64 |
|        | partition pins moved the wire of the worst |           | pipeline and no stage is added. The hop  | the path's report before and   | ps at 833 ps to -53.36 ps at |
|        | flat path (``u_part0`` ``rsp_valid`` to    |           | gains from repeaters sized and placed    | after. ``latency`` run of the  | 769 ps before, +5.91 ps      |
|        | its result queue register, about -53 ps at |           | for it, partition pins and receiving     | testbench, 9 cycles.           | after, with no stage added   |
|        | 769 ps) onto the next stage, the pick      |           | logic that face each other, SLVT by      |                                | (run                         |
|        | among the banks, which reads the queues    |           | slack, and logic moved off the capture   |                                | stash_slice_1300_route_1);   |
|        | and whose own limit also falls by 64 ps.   |           | side into the next stage.                |                                | latency 9 cycles (run        |
|        | The spare cycle that could take it is      |           |                                          |                                | release_5)                   |
|        | already the second route stage, so the     |           |                                          |                                |                              |
|        | latency is at its limit of 9 cycles.       |           |                                          |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+
| G-4    | The outlines are kept, and at placement    | moderate  | SLVT before upsizing, hold buffers       | Floorplan check on the grade's | closed: 62.3% at placement,  |
|        | the partition already holds 62.5% against  |           | counted, and a trial placement at 769 ps | placed partition. Die area     | within the check's 2 points, |
|        | the 62% planned, so about 8% more standard |           | before the clock tree. If it does not    | goals of the grade's sign-off. | with the locked die area     |
|        | cell area uses up the 2 points that the    |           | fit, the outline is derived again at     |                                | goals met (runs              |
|        | floorplan check allows. Upsizing, repair   |           | 62%, and the grade's die area goals      |                                | filter_part_1300_trial_1 and |
|        | and hold buffers at 769 ps can take that.  |           | stand as a listed miss until the limits  |                                | release_5)                   |
|        |                                            |           | follow the new outline.                  |                                |                              |
+--------+--------------------------------------------+-----------+------------------------------------------+--------------------------------+------------------------------+

Run release_5 found one more fault of the grade, outside the plan's
budgets, which stays open: the grade's top floorplan places the slice pins
anew on the grade's netlist, so each edge keeps its pins but 1,287 of the
1,390 stood up to 29.6 um from release 1.1's places, and the hand-off
stopped on the pin order table. The plan keeps the pin positions as
released. The grade's top floorplan now places the slice pins at the
released places, and the flow closes on them (run
stash_slice_1300_pins_1); the finding stays open until a whole sign-off
run and the hand-off pass on that layout.

Finding E1-8 of section 4 is closed for the grade, which places and
stitches every flop of the patched RTL afresh: the top's chains 8 and 9
hold 5,204 and 5,205 flops, 13 more than release 1.1's, and the scan shift
check passes on every chain of both levels (run release_5). The four flops
of the two reset synchronizers stay off the chains at every release, since
no ASAP7 scan flop has an asynchronous reset (specification, section 6). It
stays open, accepted, for release 1.1.
