Wire model of the top against its extracted wires
=================================================

The top's slew and capacitance misses at sign-off came from nets that repair
had judged on the wire estimate before routing. To see how far the estimate
was off, a sample of the routed top's nets was timed three ways in one
session on the database of the build of commit 04859c7 (``route.odb``, before
the repair stage): with the placement estimate, with the global-route
estimate, and with the SPEF that the repair stage extracted from the same
wires at the slow corner (``eco_slow.spef``, the kit's rules with
capacitance 12% up, as in sign-off). ``scripts/wire_model.tcl`` does this for
every 25th routed signal net and writes each net's three wire capacitances.

.. code-block:: sh

   env DESIGN=obstacle_extractor OUTPUT=build/obstacle_extractor THREADS=2 PARTITION_DIR=build \
     SDC=constraints/obstacle_extractor/flow.sdc CORNERS=slow WIRE_STAGE=route \
     WIRE_SPEF=build/obstacle_extractor/eco_slow.spef WIRE_OUT=wire_model.tsv \
     openroad -exit -no_init scripts/wire_model.tcl

Of 1,963 sampled nets, 1,661 were found by the timer under their database
names; 302 escaped bus names were not and are left out. Only capacitance
was compared; resistance was not.

.. list-table:: Extracted wire capacitance over the estimate, slow corner
   :header-rows: 1

   * - wire model
     - nets
     - over placement estimate
     - over global-route estimate
   * - platform values
     - all 1,661
     - 1.280
     - 1.170
   * - platform values
     - 136 over 60 fF
     - 1.31
     - 1.41
   * - platform capacitance times 1.3 (``wire_cap_scale``)
     - all 1,661
     - 0.985
     - 0.902
   * - platform capacitance times 1.3
     - over 60 fF
     - 1.007
     - 1.087

With the platform's values, the median net read 1.26 times its placement
estimate on the extracted wires, and one net in ten 1.5 times or more. The
slow corner's 12% accounts for part of it, and the rest is the router's
detours and coupling, which the estimate does not see. The top now raises
the platform's capacitance per micron by ``wire_cap_scale`` = 1.3 in every
stage that estimates wires (``flow/setup.tcl``, ``scale_wire_capacitance``),
so that repair before routing holds its slew and capacitance margins on
wires that come out as the estimate says. The partition keeps the platform's
values: it is signed off with them and has 0.8 ns of setup slack.

The first table row came from a first version of the same comparison, run
before the scale was set; the scaled rows are the committed script's output
on the same database.
