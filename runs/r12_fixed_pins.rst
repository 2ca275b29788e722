r12: release 1.0's pins, fixed
==============================

Until release 1.0 the floorplan stage placed the signal pins by wire length
inside a window on each side, so a change of the netlist moved them. From this
run on, every signal pin is placed by position:

- ``scripts/pin_placement.py`` read the final DEF of release 1.0 (run r11,
  commit 697f27b, SHA-256 ``c767ec3c...dadb``) and wrote ``flow/pins.tcl``,
  one ``place_pin`` line for each of the 143 signal pins with its layer,
  centre and size. The file says that it is generated, by that script, and
  from which DEF. The supply pins are made by the power grid stage as before.
- The floorplan stage sources that file and stops if any signal pin is left
  without a place. The pins keep the status PLACED that release 1.0's DEF
  has, so that the two DEFs can be compared byte for byte; no later stage
  places pins.
- ``scripts/check_floorplan.py`` holds the placed layout to the file
  (figure ``pins_fixed``: layer, centre and size within 0.5 nm, and no signal
  pin outside the file), beside the side checks that stay as they were. CI
  runs it on the placed design, and ``tests/cases/pins_bad.sh`` shows it
  failing on a copy of that layout with ``clk`` moved by one track.

Rebuild
-------

The working tree of this change (release 1.0's RTL, constraints and flow with
the pin file) was built with ``make gds`` from its synthesis netlist, at the
fixed thread counts, in 52 s. Comparison with the r11 build, by ``cmp`` and
``sha256sum``:

===========================  =============================  ==============================
file                         SHA-256 (first 12)             equal
===========================  =============================  ==============================
``floorplan.def``            ``2775c3ffafc2`` in both       yes
``place.def``                                               yes
``final/passaic_mfr.def``    ``c767ec3c4c17`` in both       yes
``final/passaic_mfr.gds``    44,130,560 bytes in both       every record but the dates
===========================  =============================  ==============================

The GDS files were compared record by record with the library and structure
headers (which hold the dates of writing) left out: all 4,656,287 other
records are equal.

The final DEF equals r11's byte for byte, so the sign-off results of r11
stand for this layout; no sign-off was run on it.

.. code-block:: text

   pins_west: 43 of 43 (all on the west edge) ok
   pins_east: 75 of 75 (all on the east edge) ok
   pins_south: 25 of 25 (all on the south edge) ok
   pins_fixed: 143 of 143 (every pin as in the pin placement file) ok
   floorplan check passed
