Chip-level trial of the abstract
================================

``make chip-trial`` routes a small chip around the block's abstract and reads nothing else of the
block, only the kit's technology and cell LEF besides (and the kit's slow Liberty, because global
routing stops without timing).
The die is the block's box with 60.48 um on every side (2,120.16 x 1,648.08 um), and the block is
a fixed instance at (60.48, 60.48), a multiple of both track pitches, so that its pins keep their
place on the tracks.
Each of the 199 signal pins gets one net to an ``sg13g2_buf_1`` 10 um beyond the edge that the pin
lies nearest, which the script finds from the ``OVERLAP`` outline: 129 to the south, 26 to the
west and 22 on each inner edge of the notch.
The 44 tap buffers stand in the notch for the equalizer's inputs, and nothing else of the chip
goes there.
The abstract is ``views/chest.lef`` unless ``TRIAL_ABSTRACT`` names another; ``make signoff``
gives it the abstract that it has just built.

Supply stripes
--------------

A VDD and a VSS square share each height on both the south and the west edge, so TopMetal2
stripes in its preferred direction would short the rails.
The trial therefore runs TopMetal2 north and south.
The ten squares fall into eight columns of one rail each, and each column gets a 10 um stripe of
its own rail, with a 4 x 4 array of TopVia2 cuts on every square.
Between the columns, stripes of alternating rails follow at about 100 um.
The 23 stripes (11 VDD, 12 VSS) rise from two TopMetal1 bars below the block, one per rail, to
the L's edge, and stop at the notch.
The nearest wide lines side by side are the stripes over a VSS and a VDD square of one feed
pair, 15.20 um apart against the 5 um of the kit's rule TM2.bR.

Results
-------

``scripts/check_chip_trial.py`` lets a chip wire or via on Metal1 to TopMetal1 into the L only on
a pin of its own net, and no chip shape may overlap an obstruction of the abstract.
On the abstract of the new layout, with every pin on its edge and its centre line on a track, the
trial passed in about a second:

.. code-block:: text

   chip_trial: 199 signal nets, by side: south 129 west 26 east 22 north 22
   chip_trial: 11 VDD and 12 VSS stripes on TopMetal2, 160 vias on the feed squares
   chip_trial: 0 violation markers after detailed route
   chip_trial: 199 signal nets routed, 0 without wire
   check_chip_trial: 0 chip shapes on Metal1 to TopMetal1 over the block, off their own pins
   check_chip_trial: 0 chip shapes on the block's obstructions
   check_chip_trial: 10 of 10 feed squares with a via to a stripe of their own rail
   check_chip_trial: PASS

On release 1.0's abstract it fails:

.. code-block:: text

   check_chip_trial: 66 chip shapes on Metal1 to TopMetal1 over the block, off their own pins
   check_chip_trial:   sym_valid on Metal3 at (49.820, 723.980) (61.060, 724.180)
   check_chip_trial:   tap_data[0] on Metal3 at (1259.300, 875.890) (1262.500, 876.090)
   check_chip_trial: FAIL, 66 shapes over the block

There the tap pins end 0.5 um short of the notch, and the symbol and tap pins stand 2 um apart,
off the 0.48 um (Metal2) and 0.42 um (Metal3) track grids, so the router met them from the
nearest track and ran wire beside the pin inside the L.
A first version of the trial added a track on every pin's centre line and allowed wire beside a
pin inside its hole; with the tap pins moved onto the edges it still left wire up to 0.27 um
beside 16 Metal2 tap pins.
The layout now puts every pin's centre line on a track (floorplan document, Pins), the trial adds
no track of its own, and the check allows no wire beside a pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's abstract
     - Release 1.1's abstract
   * - Router violation markers
     - 0
     - 0
   * - Signal nets routed
     - 199 of 199
     - 199 of 199
   * - Chip shapes over the L off their own pins
     - 66
     - 0
   * - Chip shapes on the abstract's obstructions
     - 0
     - 0
   * - Feed squares with a via to a stripe of their rail
     - 10 of 10
     - 10 of 10
   * - Least space of wide TopMetal2 lines side by side
     - 15.20 um
     - 15.20 um

Failing cases
-------------

``make chip-trial-bad`` covers the pin ``tap_valid`` with an obstruction on Metal2 in a copy of
the abstract (``scripts/cover_pin.py``), and passes only if the trial fails on that pin:

.. code-block:: text

   chip_trial: 0 violation markers after detailed route
   check_chip_trial:   tap_valid on Metal2 obstruction at (1269.980, 823.520) (1270.180, 886.720)
   check_chip_trial: FAIL, 1 shapes on the block's obstructions
   chip-trial-bad: the trial failed on tap_valid under an obstruction, as it must

Note that the router itself reports nothing here: it routes onto a pin through an obstruction of
the same instance, so only the check's obstruction rule sees the short.

The check was also seen to fail on two edited copies of a routed trial.
Without the 16 vias of the west VSS square at (13.4, 454.14) it reported
``FAIL, 1 of 10 feed squares unfed``, and with one VSS stripe moved to 3 um from a VDD stripe it
reported ``FAIL, 1 wide TopMetal2 pairs under 5 um``.

Not checked
-----------

- The routed trial was checked by the router's rules and the script alone, not by the kit's DRC
  deck, and antennas, timing and density were not looked at.
- The far-end buffers have no supply, and the stripes are not joined to any ring or pad of a
  chip.
- The trial lets pass the router's note on the LEF rules that it does not route by, as the
  block's route stage does (``tools/README.rst``).
