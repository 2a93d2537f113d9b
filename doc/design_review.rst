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

+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| ID     | Failing case                                   | Severity  | Fix                                        | Covered by                       | Status   |
+========+================================================+===========+============================================+==================================+==========+
| DR-1   | Nothing wrote the 56 filter SRAMs after reset. | serious   | After a mesh reset each bank sweeps its    | Four-state reset check.          | planned  |
|        | The first fill read power-up contents, in      |           | 256 sets with invalid, correctly encoded   | ``resets``: first hint and first |          |
|        | which some ways decoded as uncorrectable and   |           | rows (256 cycles). Ready and credits stay  | fill in the cycle after ready,   |          |
|        | the rest as live entries with random tags.     |           | low until the sweep and the settings fetch | from a random start state.       |          |
|        | These became victims, back-invalidations went  |           | have ended. Leaving scan needs a mesh      |                                  |          |
|        | out to random addresses, and in simulation     |           | reset.                                     |                                  |          |
|        | ``mesh_stash_target`` became unknown. Leaving  |           |                                            |                                  |          |
|        | scan mode did the same.                        |           |                                            |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-2   | A way with a double error was re-encoded at    | serious   | Uncorrectable ways are written back raw,   | ``ecc``: double error in a tag,  | planned  |
|        | write-back, so the next read found a clean     |           | take part in no hit or victim choice, are  | two reads of the set,            |          |
|        | codeword. The way then tracked a tag that no   |           | counted on every read and set a sticky     | ``ECC_UNCORR`` up by 2, hint to  |          |
|        | core holds, the real line went untracked and   |           | status bit.                                | the LLC, status bit set.         |          |
|        | was never back-invalidated, and the error was  |           |                                            |                                  |          |
|        | counted once.                                  |           |                                            |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-3   | Hints H1 to H3 waited on one tracker entry.    | serious   | An entry stays live and matching until its | ``race``: three hints waiting on | planned  |
|        | The acknowledge freed the entry at once, so a  |           | waiting hints have left, and they leave in | one entry, a fourth one cycle    |          |
|        | younger hint H4 to the same line matched       |           | the order in which they were checked.      | after the acknowledge, per-line  |          |
|        | nothing and reached the LLC ahead of them, and |           |                                            | LLC order in the scoreboard.     |          |
|        | the LLC was left with older data.              |           |                                            |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-4   | No input carried the slice number, so the 6    | serious   | Static input ``strap_slice_id[5:0]``. The  | ``overflow``: each               | planned  |
|        | address bits implied by the slice hash could   |           | top rebuilds the address from slice, bank, | back-invalidation address equals |          |
|        | not be rebuilt, and all back-invalidations and |           | set and tag.                               | the evicted line. ``slice0`` and |          |
|        | tracker matches used a wrong address.          |           |                                            | ``slice45``.                     |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-5   | A hint read core 12 as owner, core 12 then     | serious   | Mesh rule that a core passes a stash for a | Message model, both orders at    | planned  |
|        | evicted the line, and the stash reached a core |           | line it no longer holds to the LLC. The    | the core. ``credits``: hint and  |          |
|        | that no longer held it. A back-invalidation    |           | egress holds a back-invalidation behind    | overflowing fill in one set with |          |
|        | could also overtake a stash still in the line  |           | every older stash to its line from the     | stash credits withheld.          |          |
|        | buffer read stage or on the mesh.              |           | tracker check on.                          | Scoreboard checks that held      |          |
|        |                                                |           |                                            | lines are tracked.               |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-6   | The request hop carried the bank hash and the  | serious   | The bank hash moves ahead of the intake    | Flat timing at SS of all         | planned  |
|        | 450 to 540 um route to the far partition in    |           | register (478 ps free on the west, 388 ps  | ``req_`` and ``rsp_`` paths at   |          |
|        | one cycle, about 525 to 567 ps with OCV        |           | on the east). The hop is register to       | all four instances.              |          |
|        | against 475 ps, while the ports were also said |           | register, about 650 ps on the top side and |                                  |          |
|        | to be registered on both sides.                |           | 180 ps on the partition side.              |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-7   | The clock budget gave 330 ps to the far        | serious   | 300 ps at the top and 300 ps in the        | Insertion and skew check over    | planned  |
|        | partition pin and 250 ps inside it, where a    |           | partition, derated at SS, with the outline | both levels after the first      |          |
|        | partition of this size needs about 300 ps      |           | shrunk. SRAM clock pins on the register    | clock tree, at SS and FF.        |          |
|        | inside, so with derates the total passed 645   |           | tree, trunk on M6 and M7.                  |                                  |          |
|        | ps. SRAMs on a macro tree of their own spread  |           |                                            |                                  |          |
|        | 165 ps, over the 120 ps skew limit.            |           |                                            |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-8   | Settings crossing as held words were lost or   | moderate  | Each reset is synchronized into the other  | ``resets``: each reset alone in  | planned  |
|        | sampled while changing when one domain alone   |           | domain, the crossing is a four-phase       | mid-traffic and in each cycle of |          |
|        | was reset, and an AHB access during a mesh     |           | handshake whose held data is not reset     | a handshake, then an access in   |          |
|        | reset hung instead of returning ERROR, because |           | while it is open, and the settings are     | the first cycle after release.   |          |
|        | neither domain saw the other's reset.          |           | fetched after a mesh reset.                |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-9   | An acknowledge sent before a mesh reset        | moderate  | The mesh stop is reset with                | ``resets``: mesh reset with      | planned  |
|        | arrived after it and freed a reused tracker    |           | ``rst_mesh_n``, as the integration notes   | back-invalidations outstanding,  |          |
|        | entry, so a hint to the new line went to the   |           | state.                                     | the mesh model reset with it, no |          |
|        | LLC early.                                     |           |                                            | stale acknowledge.               |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-10  | A way-disable mask of all ones left a fill     | moderate  | Such a write completes with ERROR and      | ``regs``: the all-ones write,    | planned  |
|        | with no victim.                                |           | changes nothing. Disabled ways are still   | then a fill to a full set.       |          |
|        |                                                |           | compared and updated, but never allocated. |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-11  | The throughput run started from an empty       | moderate  | The workload fills every way first and     | ``workload``: ``hint_rate_pct``  | planned  |
|        | filter and overflowed about 2.6 sets in all,   |           | runs with a 48-cycle acknowledge model.    | and ``update_rate_pct`` at least |          |
|        | so the tracker and the acknowledge loop were   |           | The tracker is sized for that load (R2-5). | 99 with a full filter.           |          |
|        | never loaded at the measured rate.             |           |                                            |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-12  | The 400 x 460 um outline gave 194 um           | moderate  | Partitions of about 166 um and a die of    | Floorplan check in CI: partition | planned  |
|        | partitions at about 45 to 51% utilization      |           | about 344 x 404 um, recomputed from trial  | utilization 62%, channels at     |          |
|        | instead of 62%, and lengthened all routes and  |           | synthesis. SRAM columns of at most three.  | most 12 um, aspect at most 1.2.  |          |
|        | clock branches.                                |           |                                            |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-13  | Timing checked at the far instance named the   | moderate  | Setup at all four instances, hold at the   | Flat timing, reported per        | planned  |
|        | wrong instance for the update, result and      |           | nearest. Hint requests at the west end and | instance at both corners.        |          |
|        | eviction ports, and hold is worst at the       |           | update requests at the east end of the     |                                  |          |
|        | nearest instance.                              |           | partition's south edge.                    |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-14  | The top grid used M8 and M9, above the top's   | moderate  | Each grid stays within its own layers,     | Sign-off drop check at both      | planned  |
|        | M7 limit, and an even 1.5/1.5% drop split gave |           | with supply pins on M6 and M7. The split   | levels.                          |          |
|        | the partition far more than it needs.          |           | is 1.0% in the partition and 2.0% at the   |                                  |          |
|        |                                                |           | top, with the top's feed points on a 40 um |                                  |          |
|        |                                                |           | grid.                                      |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-15  | Choosing ``WAYS`` nearest 62,000 cells could   | moderate  | SRAMs a bank = ceil(56 x ``WAYS`` / 64),   | Trial-synthesis record with      | planned  |
|        | pick 9 or 10 ways without saying that a bank   |           | stated with the sizing rule.               | cells and macro count for the    |          |
|        | then needs 8 or 9 SRAMs.                       |           |                                            | chosen ``WAYS``.                 |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| DR-16  | The back-invalidation's wait for older stashes | moderate  | The mesh rules state that each channel's   | Message model deadlock check.    | planned  |
|        | made tracker progress depend on stash credits, |           | credits return whatever the others do and  | ``credits``: stash credits       |          |
|        | while the tracker was said always to drain.    |           | that acknowledges are always taken.        | withheld for 1,000 cycles, then  |          |
|        |                                                |           |                                            | returned.                        |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+

3. Second review
================

A second review of the settled architecture gave the findings of the next
table.

+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| ID     | Failing case                                   | Severity  | Fix                                        | Covered by                       | Status   |
+========+================================================+===========+============================================+==================================+==========+
| R2-1   | Cores 4 and 5, both of group 1, hold line L,   | serious   | An evict never clears a sharer bit. It     | Message model with both cores in | planned  |
|        | and the entry is OWNED by core 5. Core 5       |           | frees the entry only in state SOLE with    | one group. ``workload`` and      |          |
|        | evicts, the evict cleared group 1 and freed    |           | the evicting core as owner, and OWNED      | ``race`` scoreboards.            |          |
|        | the entry, and core 4's copy was no longer     |           | becomes SHARED.                            |                                  |          |
|        | tracked, so a later overflow of that set sent  |           |                                            |                                  |          |
|        | it no back-invalidation.                       |           |                                            |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| R2-2   | Hint H1 for L goes to core 3, which has        | serious   | Mesh rule that stashes to one line take    | Message model with two hints and | planned  |
|        | evicted L and passes the data to the LLC. H2   |           | effect in issue order, forwards included.  | a delayed forward. Testbench     |          |
|        | for L, issued later, goes to the LLC directly  |           |                                            | mesh model.                      |          |
|        | and arrives first, and the delayed forward of  |           |                                            |                                  |          |
|        | H1 then overwrites newer data at the LLC.      |           |                                            |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| R2-3   | The initial credits were defined two ways. A   | serious   | The mesh stop's update and acknowledge     | ``resets``, ``credits``.         | planned  |
|        | mesh stop that starts with 8 update credits    |           | counts start at zero, and the slice pulses |                                  |          |
|        | can send an update during the 256-cycle sweep, |           | 8 and 4 once it is ready. The slice's own  |                                  |          |
|        | where it is lost, and one that also receives   |           | outbound counts start full (stash 8,       |                                  |          |
|        | the slice's 8 pulses holds 16.                 |           | back-invalidation 4).                      |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| R2-4   | The models had two addresses and one set of    | moderate  | Three addresses and two ways, with cover   | Message and pipeline models,     | planned  |
|        | two ways, so a set never overflowed, and no    |           | statements for an overflow, a waiting hint | covers reached.                  |          |
|        | victim, tracker entry or waiting hint was ever |           | and two live entries for one line.         |                                  |          |
|        | reached.                                       |           |                                            |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| R2-5   | With the filter full and half the updates      | serious   | One shared pool of 32 entries, reserved    | ``workload`` measures the hint   | planned  |
|        | fills, each bank needs a victim every 16       |           | for each fill when it is sent to its bank. | and update rates.                |          |
|        | cycles, and an entry is held about 52 to 54    |           |                                            |                                  |          |
|        | cycles. Four fixed credits a bank are then     |           |                                            |                                  |          |
|        | busy 3.3 of 4 on average, random arrivals      |           |                                            |                                  |          |
|        | often find all four taken, and the waiting     |           |                                            |                                  |          |
|        | fill blocks its bank.                          |           |                                            |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
| R2-6   | A fill to a set in which no enabled way is     | moderate  | Nothing is allocated, and the filled line  | ``ecc``.                         | planned  |
|        | usable has neither a free way nor a victim,    |           | itself is back-invalidated through the     |                                  |          |
|        | and had no outcome.                            |           | tracker.                                   |                                  |          |
+--------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+----------+
