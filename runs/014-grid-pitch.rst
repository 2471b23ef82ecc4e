014: straps every 10.752 um, shared select gate, RTL register names kept
========================================================================

Run 014 took commit 414f101's RTL and flow, with the changes below in the working tree, from synthesis to GDS with
``make flow-final`` on 8 threads (``FLOW_BUILD=build/flow-014``):

* the fields buffer's shared read-select gate again (commit 8cc90f1), because the per-slice gates cost 105 ps at
  placement in run 013;
* register arrays mapped to flip-flops before synthesis and no state-machine recoding (commit 414f101), because
  the sign-off comparison with the RTL could not pair the renamed registers of run 013;
* M9 straps every 10.752 um instead of 5.376 um, and the register files two such pitches apart, because 98.6% of run
  013's M6 markers and 63% of its M3 and M4 markers lay within 0.3 um of a strap column (run 013's record);
* detailed routing capped at pass 2, and no antenna repair after it.

Synthesis and placement
-----------------------

89,615 cells after synthesis (+391 against run 013; 38,424.5 um2). The outline stays 555.12 x 138.78 um. The
placement repair ended at -13.0 ps (run 013: -100.0 ps) on a lane's half-step register, with 16,148 um2 of cells,
and the floorplan check passed (1,810 pins, 24,226 scan flops in 16 chains)::

    g_lane[1].u_lane.stage_half[2][22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  847.7  860.7  -13.0 (VIOLATED)
    u_halo_out.hout_data[169]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  844.1  846.5   -2.4 (VIOLATED)

Clock tree
----------

66 clock gates became 2,772 (2,706 copies). Repair with both corners loaded ended at -28.3 ps setup (TNS -0.26 ns)
and -89.5 ps hold, after 11,292 hold buffers; the repair stopped on the scan input of the APB synchronizer's first
stage::

    u_apb_bridge.u_sync_acknowledge.first_stage$_DFF_P_/SI   -89.470
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing
--------------

The first 30 iterations left overflow in the north band around the centre (x 259 to 367 um, y 126 to 136 um, one
or two tracks a gcell, mostly halo and register-file nets). The extra iterations cleared it, and global routing took
16.9 minutes (run 013: 3.7)::

    M6             1436049        481844           33.55%             0 /  0 /  0
    Total          9968018       2578318           25.87%             0 /  0 /  0

Detailed routing
----------------

=======  ===========  ===========
pass     run 013      run 014
=======  ===========  ===========
0        79,540       79,381
1        30,878       29,733
2        not run      28,578
=======  ===========  ===========

After pass 1, by layer (run 013 in parentheses): M6 spacing 3,002 (5,239) and shorts 2,285 (3,386); M4 shorts 1,971
(2,371); M2 ends of line 4,972 (3,445) and shorts 1,957 (1,525). Halving the stacks took 40% off M6, but the total
barely moved, because M2 got worse with 8% more wire (1,491,412 um against 1,375,050 um).

Pass 2 took 24 minutes and removed only 4% of the markers, so more passes would not have converged in a working
session. Fill, the final report and the GDS followed (``make flow-final``).

The marker sort (``flow/scripts/drc_markers.py --strap-pitch 10.752``) on the final report of 27,712 markers, where a
band of 0.3 um on either side of each strap now covers 11% of the width::

    layer  markers  within 0.3 um of a strap  share
    M6       4,936     4,703                   95.3%
    M4       7,622     3,623                   47.5%
    M3       4,847     2,000                   41.3%
    M2       7,469     1,768                   23.7%

So each remaining stack still cuts the M6 tracks beside the rails, and half the M4 markers are still at the stacks.
Fewer stacks only thin the conflict out. A track clears the stack's M6 pad (0.054 um tall) only 0.075 um or more
from the rail's centre line (half the pad, the 0.032 um spacing and half a wire), which leaves room for three M6
tracks a row, not four. So the fix is a new M6 row grid of three tracks with the reserved quarter drawn over four
rows, or stacks gathered in a few columns that no signal track crosses; the M4 grid needs the same look.

Sign-off
--------

``signoff run signoff/yee_tile.toml -j 10 -D flow=build/flow-014 --record`` ran every check on this GDS, both modes at
SS, TT and FF, in about 20 minutes, and wrote the first ``runs/signoff.csv``. It passed lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl (7 of 7 items; 5 of 77,609 compare points rest on 20,000 random cycles), structure,
crossings, placement, macros, grid, power (213.2 mW), parasitics, corners, sdc, constrained, exceptions and goals.
The record check failed only on its stale pending row. What is open::

    routing     28,145 markers, 6,035 shorts, no open net
    drc         22 of 25 rules in the deck's 157 windows ("M6 may not bend" 1,853, "M4 may not bend" 945, ...)
    lvs         860 shorts
    ir          9.95% on VSS (69.7 mV) and 8.30% on VDD at u_rf_plane_a2.u_macro
    slack       setup/func/SS -448 ps (1,163 endpoints), setup/func/TT -231 ps at fld_ready, hold/func/FF -116 ps
                (3,280 endpoints, the worst at a scan input of the fields buffer's output register), output hold -18.3 ps at prdata[8];
                the shift mode meets setup (+146 ps at SS)
    clocks      port-register skew 100 ps at SS (limit 45.5 ps), clock slew 162 ps at TT (limit 60 ps)
    electrical  3,903 pins over the 320 ps slew limit at SS, 17 over the capacitance limit

The worst setup path is no longer the ``fld_ready`` enable (-186 ps at FF, -231 ps at TT) but a lane's adder at SS,
where cells of size 1 drive up to 39 fF of routed wire and the launch clock arrives 93 ps after the capture clock::

    0.4098 ^ u_stencil.lane_curl_e[27]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
    0.7723 v _085535_/Y (AO21x1_ASAP7_75t_SL)       38.98 fF, slew 0.333
    1.0242 ^ _085539_/Y (INVx1_ASAP7_75t_L)         252 ps
    1.2471 ^ _085561_/Y (OAI21x1_ASAP7_75t_SL)      28.54 fF
    1.3839 v _085621_/Y (AOI21x1_ASAP7_75t_L)       30.28 fF
    1.6199 ^ g_lane[1].u_lane.stage_half[0][31]$_DFF_P_/D
    1.1716   data required time (capture clock at 0.317 + 0.909)
    -0.4483  slack (VIOLATED)

Nothing repairs timing after the clock tree, so the routed wires meet cells sized for the placement estimate; run
013, with the same flow, missed by 357 ps. The own checks on ``6_final.odb``: scan shift (16 chains, 24,226 flops),
reset four-state check, SLVT 11.3% and utilization 51.70% pass; the clock check reads 203.2 ps of skew and 534.1 ps
of insertion at SS (181.2 and 421.8 ps at FF), with ``u_fields_buffer.g_entry[0]`` latest and ``g_half_result``
earliest; the rule report meets (b) and (c) and fails (a) with 820 trunk segments on M2 to M5 away from any pin and
157 trunk shapes closer than double spacing.

``make views`` on this database (``VIEWS_SOURCE`` set to run 014's results) wrote the GDS, the abstract, the
reserved-track list, Liberty and SPEF for the slow, typical and fast corners, the netlist and both SDCs, and its own
check found no obstruction or pin of the abstract on the 514 reserved M6 and 2,169 reserved M7 tracks.

Next
----

* Keep the stacks off the signal tracks (three M6 tracks a row, the reserved quarter redrawn, or stack columns free
  of tracks), and give the register files stacks of four cuts a level.
* Repair after routing: an ECO stage on the routed database (repair_design and repair_timing with extracted
  parasitics, then incremental routing), and the repair after global routing for slew and setup without its slow
  hold pass.
* The clock tree: leaf buffers within reach of their last-level buffers, the gate copies' delay counted, and the
  fields buffer's output register brought to the mean arrival.

The routed layout (M2 to M7 only):

.. image:: 014-routed.png
   :width: 600
