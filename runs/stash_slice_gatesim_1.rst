.. ===========================================================================
.. stash_slice_gatesim_1.rst : the top's gate-level runs at time zero
.. ===========================================================================

==================================================
Run stash_slice_gatesim_1: gate-level runs of the top
==================================================

What ran
========

``signoff run signoff/stash_slice.toml --only gatesim -j 4`` on the final
layout of run stash_slice_route_3, with the testbench of commit 4eaf3d9.

Before
======

In the whole run stash_slice_signoff_1, all 24 items failed in the first
mesh cycle, for example::

    [0] %Error: bank_queue.sv:198: Assertion failed in
    stash_slice_tb.dut.u_u_part0.g_bank[0].u_bank.u_queue:
    bank queue entries not packed from slot 0

The gate-level runs link the top's netlist with the partitions' RTL and
start every register from a random or all-ones value. A partition's
assertions are disabled while its registered reset ``rst_n`` is low, but at
the first clock edge that register still holds its power-up value, and so
does the state the assertions judge. The bench's reset edge at 1 ps does not
help: it reaches the partitions through the top's synchronizers and the
partition's own reset register only on later clock edges.

Fix
===

The bench turns assertions off at time zero (``$assertoff``) and on
(``$asserton``) once both resets have been low for 20 fabric cycles, in the
start-up task that every test calls. The design is unchanged.

After
=====

24 of the check's 24 gate-level items passed in 527 s; the only failing item of the check was the open row
``stash_slice:gatesim``, which the check asks to remove, and which was
removed.
