Run part-06: the partition rebuilt, routed clean and signed off
================================================================

The partition was built again from its RTL with ``make gds views``: the RTL with the table port's packed
write queue, a gap between stacked macros, larger repair margins at global route, and the new extraction
and ECO stages on the routed database. ``signoff run signoff/bfe_part.toml`` then judged it.

.. image:: part-06-route.png
   :width: 40%

Floorplan
---------

Stacked macros now stand 0.096 um (two M4 tracks) apart. Run part-05 had six M4 spacing markers where the
upper macro's ``rd_out[0]`` pin lay 0.048 um above the lower macro's obstruction, against the 0.072 um that
the wide-metal rule wants. The gaps fit in the rows that the outline already had, so the outline stayed
101.844 x 178.200 um. Synthesis gave 2,436.6 um2 of cells at scan size (51.2% of the free area). These
figures were fixed in ``flow/part/config.tcl`` as the RTL freeze outline.

Routing
-------

Repair at global route now keeps 30 ps of setup and 20 ps of hold margin and 10% of slew and capacitance
margin, from what the extracted wires of run part-05 lost against the estimate. The detailed router then
finished clean in five rounds and 25 minutes on 8 threads (64 rounds and 84 minutes in run part-05)::

   [INFO DRT-0199]   Number of violations = 8232.
   [INFO DRT-0199]   Number of violations = 1514.
   [INFO DRT-0199]   Number of violations = 1256.
   [INFO DRT-0199]   Number of violations = 112.
   [INFO DRT-0199]   Number of violations = 0.

On the extracted wires the routed partition missed setup by 84.7 ps on 89 endpoints, all of them SRAM write
data (``g_isid[0].u_way.u_ram.u_sram/wd_in[11]`` the worst), which fan out from the table port to every
column and were 12 ps short at global route already.

ECO round
---------

``flow/part/extract.tcl`` writes the routed database's SPEF in a session of its own, and
``flow/part/eco.tcl`` reads it at both corners, repairs, legalises the new and resized cells with every
other cell locked, removes the wires of their nets and routes them again. The first round resized 62 cells
and cloned two, rerouted 91 nets in 19 minutes to 0 markers, and gave +19.5 ps setup and +8.6 ps hold.

The full sign-off of that database passed everything except the clock pin slew at TT: 66.1 ps against
60 ps at five registers of the table port's write queue (``u_table_port.g_entry[1].entry_word[19]`` the
worst). Their leaf BUFx8 drives seven registers spread over the queue, with 17.5 ps of wire delay. The ECO
round now swaps the driver of every leaf whose register pins see more than 55 ps at SS for a BUFx16f. The
second round upsized five leaf drivers, rerouted 101 nets to 0 markers, and cleared the slew check.

Results
-------

==========================  ==============  ==============  ==============  ==============
Figure                      part-05         Global route    Routed          After the ECO
==========================  ==============  ==============  ==============  ==============
Setup WNS at SS             -10.6 ps        -12.1 ps        -84.7 ps        +19.6 ps
Hold WNS at FF              -10.7 ps        +10.1 ps        +8.7 ps         +3.7 ps
Router markers              6               (overflow 0)    0               0
Clock pin slew at TT        57.4 ps         -               66.1 ps         within 60 ps
Cells                       20,825          22,659          22,659          22,662
Cell area                   3,066 um2       3,176 um2       3,176 um2       3,178 um2
==========================  ==============  ==============  ==============  ==============

Sign-off figures (``runs/signoff.csv``): 49.3 mW on the top's workload, 259,030 um of wire, 15,434 timed
endpoints. Hold is +3.7 ps at FF, which leaves less than the 4 to 6 ps that paths inside a block lose when
timed flat at the top. Flat timing of the top is the check for that.

Own checks
----------

- ``make scan-shift``: all eight chains (405 and 406 flops) shift correctly, and the cut chain 3 fails.
- ``make check-targets-part``: SLVT 0.9% of cells, 51.6% utilisation of the rows at the outline, 67.3%
  as placed. The SDC sets no clock slew limit, so that item only reports the worst pin.
- ``make check-floorplan``: passes with the new gap items, and refuses a turned macro and an abutted pair.
