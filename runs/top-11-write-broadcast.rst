Runs top-11 and top-12: the write broadcast and the counter flags
=================================================================

Both runs read the signed-off partition's hand-off views (run part-06, insertion 318.1 ps at SS) and took
the top through the clock tree with the partition spine and root delay of run top-09, and repair at global
route. Run top-11 went on into detailed route as a trial of the top's router.

Clock tree
----------

The root delay worked as planned. Six BUFx4 at the root of the top's tree brought its mean to 764.9 ps,
and the partitions' pins to 435.6 to 456.5 ps against a target of 447.9 ps (run top-11). The port
registers arrived within 24.2 ps of each other at SS and FF (``scripts/check_targets.tcl`` on the placed
estimate). Ten leaf nets of the tree had 56 to 219 ps of slew at their register pins at SS, where the
default wire limit of ``repair_clock_nets`` (151 um) had left long wires. The limit is now 80 um.

Write broadcast (run top-11)
----------------------------

After the tree the top missed setup by only 13.0 ps, but at global route by 190.8 ps. Repair on the routes
brought this to -71.0 ps on nine endpoints, all of them the write bus into partitions 6 and 7::

   u_part7/wr_addr[0] (bfe_part)       -71.0
   u_part7/wr_data[11] (bfe_part)      -131.7 after the design was routed again

The broadcast registers sat beside the configuration decoder at the west end of the strip, 760 um from the
write pins of partition 7. In run top-12 they stand at the middle of the strip, under the spine rows, at
most about 400 um from any partition (``flow/top/place_gp.tcl``).

Counter flags (run top-12)
--------------------------

With the broadcast in the middle, repair at global route left 13 endpoints. The worst was the reset of the
drop flag of pipe 7 (-156.1 ps), a register that stands with the output spine under partition 7 and took
its synchronous reset from the top's own reset copy in the middle of the strip::

   top_rst_n$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)        886.7
   u_counters.drop_flag[7]$_SDFF_PN0_/D            1623.3   -67.0 after the tree

The flags need no reset of their own, because the spine's valid is held low through reset and clears them
one edge later. The RTL of ``bfe_counters`` now leaves it out, and bench, coverage and mutants pass at the
top with the change.

Routing again after repair
--------------------------

Both runs routed the whole design again after the repairs at global route, to avoid the congestion that
incremental routing had left in run top-09. That gave the repaired paths new routes and lost most of what
the repair had won:

=========================  ==============  ==============
Setup WNS at SS            top-11          top-12
=========================  ==============  ==============
After the tree             -13.0 ps        -67.0 ps
Global route               -190.8 ps       -156.1 ps
After repair               -71.0 ps        -156.1 ps (drop flag), the rest within -20 ps
Routed again               -131.7 ps       -182.7 ps
=========================  ==============  ==============

The stage now routes only the changed nets again after the repair, allows the congestion that remains, and
reports it for the detailed router.

Detailed route trial (run top-11)
---------------------------------

The router reached 0 markers in 38 minutes on 8 threads (6,100 after its first round). On the extracted
wires the top then missed setup by 33.1 ps and hold by 19.4 ps, about 100 ps better in setup than at global
route. Its ECO round repaired the estimate with 403 new or resized cells and routed 789 nets again, and the
router stopped with DRT-1231 on a pin of an untouched register
(``u_counters.g_pipe[0].drops[12]$_SDFF_PN0_/D``) that a new cell had covered. Routing the nets of the
changed cells' neighbours too (4,426 nets) passed the router's first round on the same database, and that
try was stopped there to free the machine for run top-13.
