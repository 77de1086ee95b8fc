Run part-07: the partition rebuilt with every net routed again in its ECO round
================================================================================

The build folders were lost with the machine, so the partition was built again from the committed scripts
with ``make gds views scan-shift``. The stages up to detailed routing gave the figures of run part-06 to the
last digit (global route -12.1 ps setup and +10.1 ps hold, 22,659 cells; routed -84.7 ps). The ECO round
differed: since run top-13, ``flow/common/eco.tcl`` removed the wires of every signal and clock net and
routed them all again from the guides, to keep the top's router clear of DRT-1231.

=========================================  ==============  ==============
Figure                                     Run part-06     Run part-07
=========================================  ==============  ==============
New or resized cells in the ECO round      61              61
Nets routed again                          101             23,709
Detailed route of the round                19 min          40 min
Setup WNS at SS, final                     +19.6 ps        -3.6 ps
Setup TNS at SS, final                     0 ps            -6.2 ps
Hold WNS at FF, final                      +3.7 ps         +0.5 ps
=========================================  ==============  ==============

The repairs were the same, but routed again from the guides, the partition's nets took new tracks and lost
the 23 ps that the round had won. The partition never stopped the router with DRT-1231, so the reroute now
has two scopes: the partition routes only the nets of its changed cells, as in run part-06, and the top
routes all of them (``eco_finish all`` in ``flow/top/eco.tcl``). This run's views were not used and its
database was not signed off. Run part-08 rebuilt the ECO round with the partition's own scope.
