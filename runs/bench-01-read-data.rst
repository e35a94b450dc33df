Bench 01: read data over the resets
===================================

A copy of the register port's ``clk_reg`` side whose asynchronous clear of
the read data register (``rdata_q`` in ``fqm_reg_if``) was deleted passed
all twelve testbench runs. The interface (Resets) states that ``rst_reg_n``
alone clears ``reg_rdata`` to 0 and that ``rst_core_n`` alone keeps it, but
no run looked at ``reg_rdata`` between a reset and the next read, and every
read after a reset loads the register again.

The runs ``resets`` and ``reset_sweep`` now read a known register before
each reset (``ID``, or ``QUEUE_LIMIT`` where the core reset sets it back to
another value) and compare ``reg_rdata`` at every falling ``clk_reg`` edge
until the next read is answered. Each reset that includes ``rst_reg_n`` must
show 0 two nanoseconds after the pin falls, with no clock edge needed (the
specification, Resets: every flop that a reset clears is cleared by the
assertion), and keep 0 after the release. ``rst_core_n`` alone must leave the
last read value in place through the initialization sweep. A check whose
next read comes before any sample fails as well.

Bad copies
----------

Each copy changes one line of ``fqm_reg_if``; the testbench of commit
13fc8d6 ran on each in the two-state simulator (``make sim`` with the
copy's RTL). The other ten runs pass on every copy.

=====================================  ===============================  ===============================
copy                                   ``resets``                       ``reset_sweep``
=====================================  ===============================  ===============================
clear deleted                          fails, 3 checks                  fails, 28 checks
clear writes 1                         fails, 3 checks                  fails, 28 checks
cleared by the core reset as well      fails, 3 checks                  fails, 31 checks
=====================================  ===============================  ===============================

From the log of the first copy::

    ERROR 37834.6 ns cycle 5296: rst_reg_n clears reg_rdata: reg_rdata 46514d31 2 ns after rst_reg_n fell, expected 00000000
    ERROR 313979.8 ns cycle 43950: rst_reg_n at step 0 of a write clears reg_rdata: reg_rdata 46514d31 2 ns after rst_reg_n fell, expected 00000000

The unchanged testbench was not run on the copies again; that it passes on
the first one is the finding that started this record.

Runs on the committed RTL
-------------------------

- ``make sim``: the twelve runs pass in about 25 s together; ``resets``
  takes 0.4 s (0.3 s before) and ``reset_sweep`` 0.7 s (0.6 s before).
- ``signoff run --only design,bench,gatesim,coverage,mutants -j 6`` with the
  testbench of 13fc8d6, on a layout rebuilt from the committed flow at
  ac691fc (the RTL and flow of release 1.4.1) with six threads: all five
  checks pass. The twelve runs pass on the synthesized and the final netlist
  from three random starts and from all ones.

=================  ==========================  ===============================
figure             release 1.4.1 clean run     testbench of 13fc8d6
=================  ==========================  ===============================
line coverage      99.5%                       99.5% (1,487 of 1,495)
branch coverage    98.4%                       98.6% (565 of 573)
mutants            26 of 30, 15 of 20          26 of 30, 15 of 20
survivors          2, 10, 28, 32, 93, 101,     the same
                   108, 111, 112
=================  ==========================  ===============================

The whole sign-off and ``make signoff`` were not run again for this change,
and the four-state simulator did not run the new checks.

Not checked
-----------

- ``reg_rdata`` after start-up, before the first read; a copy that clears to
  1 passes every run but ``resets`` and ``reset_sweep``.
- ``reg_rdata`` over a BIST run, in ``test_mode``, when ``rst_core_n``
  asserts with a read in flight, and after a write that follows
  ``rst_reg_n``.
- In ``resets`` the reset pins fall at random times, so in about 3% of its
  cases a ``clk_reg`` edge lies inside the 2 ns, where a clear made at the
  edge would also pass; in ``reset_sweep`` the pin falls 1 ns after an edge,
  which shows the clear needs no clock. The netlists are simulated without
  delays, so the 2 ns bound was not tried against a real reset tree.
- Each check reports only its first failing sample.
