Release 1.3: power recovery
===========================

Release 1.3 is commit 00e264e, a new layout of the whole block with revision 1.2's function, and it draws
23.97 mW in the power-virus window where release 1.1 drew 29.15 mW, at the same 8.51 ns clock,
against a goal of 25.5 mW in ``signoff/chest.toml``.
The window, its workload (``workload`` with ``+activity=full``), the testbench and its data are
the same as release 1.1's.

What changed
------------

The first commit of the release applies revision 1.2's patch to the RTL, the testbench and
``design.json`` as it stood, so ``ID`` reads version 2 and the testbench is the locked one.
The patch flow, the revision's configuration and its views then left the mainline.

The RTL adds 33 clock gates on register groups that load rarely (channel estimator
specification, Register clock gates), all through ``chest_clock_gate`` with ``scan_en`` on the
test input and open in reset.
Three gates in each bank wrapper stop the address, write data and read data registers, the last
on a new read-complete flip-flop, while the macro control registers stay on the free-running
clock.
The sequencer's settings snapshot, schedule and status registers, the reference port's pin, read
word and host data registers, the crossbar's per-bin stream and the address generator's per-bin
counters and group pipeline have a gate each.
Gated registers need no load multiplexer, so synthesis gives 445,326 um2 against 450,457 um2,
and sign-off counts 28,195 synthesized cells against 28,976.

Three flow changes came out of the first layouts:

* The floorplan fixes the outline at release 1.1's 402 rows. It had sized the height from the
  cell area, and the smaller netlist gave 400 rows and moved the feed points.
* The registers behind the gates sit on the root clock net during global placement. The placer
  took each gated net, of 8 to 101 registers, for a signal net and pulled the group onto its
  gate, which left 1,602 tracks of overflow at placement and a global route that did not converge
  at the average row's seam and in the west arm's channels. With the change placement showed
  512 tracks, and the layout routed with no overflow and no marker.
* The clock tree is built of buffers only. After the address generator's rewrite (below) the
  tree builder put inverters into gated subtrees, and the hand-off constraints follow clock
  paths through rising edges only.

The strict equivalence job refused the first RTL, in a clean CI clone: the address generator's
per-bin counters were written as an if/else-if chain without a final else, which the reference
reads with an open default, as in commit d05681b.
They are now two plain ifs, and the job proves the synthesized, placed and final netlists equal
to the RTL.

Hold delay on a setup path
--------------------------

Release 1.1's worst setup path started at ``u_bin.blended[8]`` and carried a 0.62 ns delay cell
(``hold11274``, ``sg13g2_dlygate4sd3_1``) right behind the register.
That register drives the data pins of the four average memories, which need 0.38 to 0.41 ns of
hold at the fast corner, and the fold's arithmetic on the same net.
Hold repair put its delay on the shared stem, so every path through the arithmetic paid it.
The placement stage now gives each macro's pins on such a net a buffer of their own before any
repair (192 branches, all on the average memories' data pins behind ``u_bin.blended``), and the
hold delay lands on the branch.
``make sram-branch-paths`` times both sides on the hand-off parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1
     - Release 1.3
   * - worst setup from ``u_bin.blended[8]`` (slow)
     - +0.698 ns to ``u_bin.first_right[10]``, through ``hold11274``
     - +1.430 ns to ``u_bin.first_right[14]``, no delay cell
   * - hold into ``A_DIN[8]`` of the average memories (fast)
     - +0.261 to +0.581 ns
     - +0.204 to +0.266 ns, each behind its own branch
   * - worst setup of the block (sign-off, slow)
     - +0.761 ns, the path above
     - +0.987 ns, ``u_sequencer.bin_mode[1]`` to ``u_bin.first_right[13]``

The release 1.1 column comes from the same target run on release 1.1's clean-checkout build.

Power
-----

Sign-off's power check, on the same window of the same run:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.3
   * - clock (tree and gates)
     - 5.54 mW
     - 4.00 mW
   * - sequential
     - 13.31 mW
     - 9.71 mW
   * - combinational
     - 4.85 mW
     - 4.80 mW
   * - macros
     - 5.45 mW
     - 5.46 mW
   * - total
     - 29.15 mW
     - 23.97 mW

By register group, from ``make power-groups`` (``scripts/power_groups.py`` on sign-off's instance
power and the window's pin activity, against ``runs/power_base_1.1.tsv``):

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock on, 1.1 / 1.3
     - Toggles a cycle, 1.1 / 1.3
     - mW, 1.1 / 1.3
   * - lane
     - 505
     - 80.7% / 80.7%
     - 0.336 / 0.336
     - 3.406 / 3.391
   * - per-bin unit
     - 2,070
     - 13.2% / 13.2%
     - 0.043 / 0.043
     - 2.217 / 2.157
   * - bank wrappers
     - 600 / 608
     - 100% / 28.4%
     - 0.121 / 0.123
     - 3.255 / 1.794
   * - sequencer
     - 245 / 247
     - 100% / 21.5%
     - 0.016 / 0.016
     - 1.226 / 0.270
   * - reference port
     - 153 / 154
     - 100% / 7.3%
     - 0.006 / 0.005
     - 0.783 / 0.068
   * - address generation
     - 144
     - 100% / 79.1%
     - 0.125 / 0.125
     - 0.753 / 0.615
   * - crossbar
     - 106
     - 100% / 40.9%
     - 0.127 / 0.082
     - 0.564 / 0.283
   * - spares
     - 72
     - 100% / 100%
     - 0 / 0
     - 0.335 / 0.335
   * - other
     - 656 / 658
     - 37.7% / 37.8%
     - 0.005 / 0.005
     - 0.766 / 0.794

The five gated groups lost 3.55 mW of flip-flop power against 4.06 mW estimated, and the clock
tree, with 920 cells against 800, lost 1.67 mW, since the leaf buffers below a closed gate stop
too.
The 37 gates draw 0.135 mW.
The gates stop 68.7% of the clock edges of the gated groups' flip-flops, and 71.0% of all
flip-flops' edges against 51.8% before (the unit gates of release 1.1 included).
Every macro instance draws within 0.5% of its release 1.1 figure (bank memories 0.671 to
0.681 mW), so no gate holds a macro enabled between accesses (design review, R22).
The address generator's pipeline gate saves least, as estimated, because the pipeline is busy in
81% of the window.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.1
     - Release 1.3
   * - setup, slow, func / shift
     - +0.55 ns
     - +0.761 / +22.71 ns
     - +0.987 / +22.95 ns
   * - hold, fast, func / shift
     - +0.10 ns
     - +0.132 / +0.132 ns
     - +0.144 / +0.144 ns, ``u_buf0_bank2.enable_pin`` to its macro's ``A_MEN``
   * - skew over every sink with the SRAMs, slow / typ / fast, both modes
     - 0.6 ns
     - 0.411 / 0.258 / 0.189 ns
     - 0.537 / 0.337 / 0.213 ns
   * - static drop at 1.25 times the power, VDD / VSS
     - 24 mV
     - 5.01 / 5.87 mV
     - 4.34 / 4.74 mV

Skew grew because the gated subtrees start at a leaf of the root tree and add a gate and a
buffer; the earliest sink is a buffer 1 memory's clock pin and the latest a spare flip-flop in
the per-bin band, and ``make skew`` lists every gated subtree per corner.
The drop figures come from ``make ir-map`` on sign-off's drop solution, whose own figures are
3.47 mV on VDD and 3.79 mV on VSS at the sign-off power.

Counts
------

=======================================  ===============  ===============
Count                                    Release 1.1      Release 1.3
=======================================  ===============  ===============
Synthesized cells (sign-off's count)     28,976           28,195
Cells, buffers and ties aside            27,546           26,964
Cell area                                596,606 um2      595,814 um2
Flip-flops                               4,551            4,564
Clock gates                              4                37
Clock tree cells                         800              920
Scan chains                              7 x 611, 202     4 x 613, 3 x 612, 204
Signal wire                              2,470,760 um     2,618,860 um
=======================================  ===============  ===============

Sign-off
--------

A whole run with ``--record`` on the working checkout (commit 6b0ee66 with the rebuilt views,
which commit ecb7a4c holds) passed in 18.5 minutes and wrote the figures into
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 80 s
   PASS  power        4 of 4 items passed, 286 s
   PASS  ir           2 of 2 items passed, 354 s
   PASS  lvs          12 of 12 items passed, 478 s
   PASS  drc          3 of 3 items passed, 1105 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=28195 power_mw=23.97 setup_slack_ns=0.98706 hold_slack_ns=0.1435
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, levels, faults, record

A clean clone of commit 00e264e, beside the locked limits and with an empty build folder, then
ran ``make signoff``: the whole flow, the sign-off run and every own check.
Its repaired DEF has the same MD5 sum as the working build's (``15e5dc5f6771b6a0016c90d87ba54e58``),
and it ended ``signoff: the sign-off run and every own check passed`` after 21.1 minutes:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chest: 31 passed; not applicable: frozen, levels, faults

In the same clone ``signoff run signoff/chest.toml --release`` passed with nothing pending
(SIGNOFF PASS, 31 passed, 8.2 minutes; the release bars leave the kit's extra DRC rules out above
10,000 cells), and a last whole run with ``--record`` (SIGNOFF PASS, 30 passed, 18.0 minutes)
wrote the same 16 figures again, so ``runs/signoff.csv`` is unchanged.
A CI run of ``.ci/run`` in a clean clone with an empty ``HOME`` passed in 5.0 minutes at commit
ecb7a4c, whose layout is the same, and in 4.3 minutes at commit 9fb820d.

Every own check of ``make signoff`` passed in both runs, with the fault targets failing
as they must: skew and clock slew, TopMetal2 and notch, spares, equivalence of the final netlist,
hand-off with its constraint comparison, chip trial and its covered pin, scan shift of all eight
chains, four-state run, rules (11 runs) and rules faults (8 of 8), reset query, power groups,
gate check (37 gates on ``scan_en``, 4,080 gated flip-flops, 39 macro control pins, 72 free
spares) and their faults.
The mutant check draws the same seven survivors as release 1.1 and catches 28 of 30 and 15 of
20; the one mutant drawn in a new gate's enable (bank address, ``read || write`` inverted) is
caught.
Coverage is 99.82% of lines and 98.91% of branches.

.. image:: ../doc/layout.png
   :alt: Release 1.3's routed layout

Open and unchecked
------------------

* The skew margin is smaller than release 1.1's: 0.537 ns at the slow corner against 0.6 ns.
* The gate check accepts inverter pairs on ``scan_en``, because the repair buffers it with them,
  and accepts the average memories' control registers behind the per-bin unit's gate, because
  the memories' own clock comes from the same gate.
* The settings, bank pins and reference pins now load while reset is set. Nothing reads them
  before the next capture or access loads them again, but the testbench sees only that the
  outputs do not change.
* The per-group table counts flip-flop power only; the gates' own power and the tree's are in
  the clock rows.
