Release 1.5.2: the AXI response valids follow s_axi_aresetn
============================================================

The AXI4-Lite slave cleared ``bvalid`` and ``rvalid`` only through the AXI internal reset, the
output of the two-flip-flop synchronizer on ``s_axi_aresetn``.
A write or read response that waited with its ready low therefore stayed valid at the first
three ``s_axi_aclk`` edges that sampled the pin low, while the AMBA AXI protocol specification
(Reset) wants a slave's ``BVALID`` and ``RVALID`` low throughout a reset.
Release 1.5.2 clears the two registers directly from the pin, lays both configurations out
again and signs them off.

The fault
---------

The new bench test ``reset_response`` (in the run ``reset_core,reset_axi,reset_response``)
holds a write to ``SIGMA2`` or a read of ``ID`` with its ready low, drops the pin 1 ns into the
first or the second ``clk`` period of an ``s_axi_aclk`` cycle with every master output low,
and checks both valids at each of the four edges of the minimum reset.
The AXI checker now requires both valids low at every edge that samples the pin low.
On the RTL before the fix, both configurations failed four of the sixteen bench items, the
checker's assertion first:

.. code-block:: text

   fail run/test=reset_core,reset_axi,reset_response: ... AXI bvalid 1, rvalid 0 at edge 3 with s_axi_aresetn low
   fail run/test=axi,start_irq: ... AXI bvalid 1, rvalid 0 at edge 2 with s_axi_aresetn low

Run alone, the test reported a valid high at edges 1, 2 and 3 of each of its four resets and
low at edge 4 (12 errors in each configuration).
No other output falls under the protocol's reset rule: the ready outputs and ``irq`` may stay
high until the internal reset clears them, one edge after it is set.

The fix
-------

``chest_axi_slave`` clears the two registers asynchronously while ``s_axi_aresetn`` is low,
and ``test_mode`` holds that clear off, so that scan sees them as ordinary registers.
The synchronized reset still holds their inputs low, so a release at any phase of the pin
leaves them low.
Synthesis maps them to reset flip-flops whose ``RESET_B`` is an OR of the pin and
``test_mode``.
It now gives 31,276 cells by sign-off's count against 31,691 in release 1.5.1, with the same
4,787 registers: the logic optimizer's result moved with the change.

- The existing bound of ``s_axi_aresetn`` to one AXI period and its dropped hold check now cover
  the two ``RESET_B`` pins too, with the reason in the constraints.
- ``make axi-release-proof`` proves, on the reset synchronizer and the slave, that both valids
  are low while the clear is set and for two edges after it, with the pin's change free to
  reach the synchronizer and the clear an edge apart (abc pdr, under a second), and reaches two
  covers: a response waiting as the clear sets, and a read response six edges after a release.
  ``make axi-release-proof-fault`` shows the proof failing on a copy without the clear
  (assertion ``clear``) and on one whose valids ignore the internal reset (``release``).
- Sign-off's crossing check takes the pin into the two registers under a scheme of its own,
  ahead of the reset scheme.
- ``make reset-query`` accepts exactly the two registers, cleared from ``s_axi_aresetn`` and
  ``test_mode`` and feeding only ``s_axi_bvalid`` and ``s_axi_rvalid``, and fails if either
  is missing. ``make reset-query-fault`` keeps its planted ``irq`` fault and adds ``bvalid``
  rewired to the synchronizer, which must fail.

Routing the mainline again
--------------------------

The new netlist moved the mainline's placement, and its routing stage stopped on global route
overflow: one track over on 16 Metal3 gcell edges, all with free tracks, in the seam between the
average and buffer 1 rows (tightest area 1,397 to 1,426 x 475 to 504 um at 124%).
The per-bin unit lies on both sides of those rows, and 356 nets now crossed them against 282 in
release 1.5.1, 113 of them east of x = 1,500 um against 15, where the rows leave only the
passage at 1,298 to 1,378 um, the buffer 1 passage at 1,457 to 1,537 um and the average row's
20 um east end.
Each idea was judged at global route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - First global route
     - After the stage's repair
     - Kept
   * - release 1.5.1's flow
     - 16 gcells (seam)
     - not reached
     - no
   * - Metal3 keeps 5% of its tracks back (10% before)
     - 0
     - 2 gcells
     - no
   * - Metal3 keeps none back
     - 0
     - 1 gcell
     - no
   * - no cells in the seam
     - 6 gcells, vertical, at the average row's east end
     - not reached
     - no
   * - no cells in the band of both rows
     - 12 gcells; 438 crossing nets
     - not reached
     - no
   * - routability-driven global placement
     - the same placement, 6 gcells
     - not reached
     - no
   * - no tracks kept back on any layer
     - 0
     - 0
     - yes

The die uses a fifth of its tracks, and the passages and the seam hold no cell pins, so the
global router now keeps no tracks back on Metal2 and Metal3 either.
Detailed routing then ended with 0 markers and 0 antenna violations in both configurations.

Sign-off's routing check then failed on two Metal3 markers at (1,199.517, 764.24) and
(1,199.517, 764.817) um: net9533 jogged down the notch's west edge 5 nm from it.
The notch's obstructions on Metal2 and Metal3 have a spacing of 0, so that the tap pins can abut
them, and the router applies that spacing to every wire, while sign-off's checker holds wires
to the layer's spacing.
The routing stage now draws obstruction strips two grid steps wide along both inner edges of
the notch on those layers, open around each tap pin by a spacing and a half width, 92 in each
configuration.
After rerouting no Metal2 or Metal3 wire of either layout lies within 0.21 um of the notch.

Sign-off
--------

Both configurations were laid out again from synthesis with these changes and signed off in the
working build with ``make signoff-config SIGNOFF_FLAGS=--record``, which runs the whole
sign-off, writes its figures into ``runs/signoff.csv`` instead of comparing them, and then runs
every own check.
The mainline's first run, on the layout before the notch strips, failed only ``routing`` (the
two markers above) and ``record`` (its excepted endpoints rose from 8 to 12 with the two
``RESET_B`` pins, and its wire length from 2.933 to 3.027 m, over the 2% allowed).

.. list-table:: Mainline, release 1.5.1 against release 1.5.2
   :header-rows: 1

   * - Figure
     - Release 1.5.1
     - Release 1.5.2
   * - sign-off
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 30 passed, record written
   * - synthesized cells
     - 31,691
     - 31,276
   * - setup slack, slow (ns)
     - +0.920
     - +0.898
   * - hold slack, fast, both modes (ns)
     - +0.151
     - +0.149
   * - power in the virus window (mW)
     - 24.77
     - 24.55
   * - drop at 1.25 times that power, VDD and VSS (mV)
     - 4.59, 5.95
     - 7.43, 6.11
   * - skew, slow, typical, fast (ns)
     - 0.276, 0.184, 0.140
     - 0.258, 0.182, 0.143
   * - signal wire (m)
     - 2.933
     - 3.026
   * - excepted endpoints
     - 8
     - 12
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20, the same survivors
   * - line and branch coverage
     - 99.86%, 99.32%
     - 99.86%, 99.32%

The derivative's run with ``--record`` ended in SIGNOFF FAIL on ``electrical`` alone: one
repair buffer, ``load_slew16531``, drives 304.7 fF against its 300 fF limit at the slow corner,
in both modes.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 295 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew16531/X 304.7 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst load_slew16531/X 304.7 fF (at most 300)

The flow's repairs read the nominal wire capacitance of one extraction, which sign-off scales by
1.12 at the slow corner, so the net reads about 272 fF in the flow.
The post-route repair's design repair runs only on a broken limit: a trial that passed it a
capacitance margin of 12% left the layout's timing figures as they were and did not reach the
net.
A capacitance margin in the routing stage's design repair, which changes both layouts, is the
next step; the miss stands in ``tb/pending`` with its figure.

.. list-table:: Derivative, release 1.5.1 against release 1.5.2
   :header-rows: 1

   * - Figure
     - Release 1.5.1
     - Release 1.5.2
   * - sign-off
     - SIGNOFF PASS, 31 passed
     - SIGNOFF FAIL on ``electrical``, 29 passed, record written
   * - synthesized cells
     - 62,662
     - 62,639
   * - setup slack, slow (ns)
     - +0.658
     - +0.768
   * - hold slack, fast, both modes (ns)
     - +0.151
     - +0.126
   * - power in the virus window (mW)
     - 64.68
     - 63.78
   * - drop at 1.25 times that power, VDD and VSS (mV)
     - 8.08, 8.21
     - 7.80, 8.06
   * - skew, slow, typical, fast (ns)
     - 0.344, 0.230, 0.157
     - 0.371, 0.241, 0.174
   * - mutants, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20, the same survivors
   * - line and branch coverage
     - 99.86%, 99.05%
     - 99.86%, 99.06%

Own checks and release run
--------------------------

Every own check of both configurations passed on these layouts but ``make atpg``, whose
listing of missed targets held release 1.5.1's figures (a bound of 93.51% against the
mainline's new 93.54%, and the derivative's fault coverage 0.01 point under its listed 93.82%).
``atpg/misses.txt`` now lists the new netlists' figures: fault coverage 92.52% (bound 93.54%)
and 93.81% (bound 94.65%), test coverage 98.91% and 99.12%.
``make atpg`` then passed in the mainline, and ``make CONFIG=l4 atpg-targets`` passed on the
derivative's report.
The reset query accepted the two valid registers in both final netlists, and the scan shift,
four-state, skew, clock slew, equivalence, chip trial, memory test power and fault runs passed
as in release 1.5.1 (heaviest memory test group 17.60 mW against 24.55 mW, and 45.43 mW against
63.78 mW).

``signoff run --release`` on the mainline passed (31 passed, 17.4 minutes), with the record of
its ``--record`` run checked (18 of 18 figures).
The derivative's release run was not made, since its capacitance miss is open.

The testbench's twelve runs took 54.7 s together in the mainline's sign-off run and 48 s in its
release run, both beside the other checks of those runs, and 38.9 s with the bench alone; the
40 s that the README sets is missed in the whole runs.
