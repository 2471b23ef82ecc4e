017: port inputs registered, one output select too many
========================================================

Run 017 took the RTL with ``fld_ready``, ``cur_valid`` and ``hout_ready`` taken into registers at their pins (commits
760494b and ffc92f2) through synthesis and placement, with the power grid and track changes of run 016 and the
outline held at the frozen 555.12 x 138.78 um (8 threads, ``build/flow``).

The first floorplan of this netlist came out larger, because the outline still followed the netlist: the registered
ports add about 1,160 flip-flops. That run was stopped at the grid, and the floorplan now takes the frozen outline
from ``YEE_DIE_SIZE``::

    yee_tile: cells 13562 um2, macros 25894 um2, core 75545 um2 at 52.2%, die 555.120 x 138.780 um

Placement then missed setup on the fields outputs, which run 016 met::

    worst slack max -271.22
    tns max -171421.11

    Startpoint: u_fields_buffer.front$_SDFF_PP0_
    Endpoint: fld_data[242] (output port clocked by clk)
       4   19.7   67.8   60.2   60.2 ^ u_fields_buffer.front$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
       ...  eleven buffers of the select's tree ...
       1   22.6  236.1   88.2  704.4 ^ _108637_/Y (AOI21x1_ASAP7_75t_SL)
       1    5.3   32.4   85.4  789.8 ^ output1154/Y (BUFx3_ASAP7_75t_SL)
                                519.0  required, -271.2 slack

The fields buffer now shows one of two output slots at the port, and a single register named the slot for all 768
selects. Its tree crossed the south edge before the selects could reach their pins, and an output path has 519 ps
inside the block (909 ps less 360 ps outside and 30 ps of uncertainty). Commit db26436 gives each 64-bit slice of the
fields outputs, and of the halo outputs, its own copy of that register, toggled by the same transfer, so each copy
drives 64 selects beside their pins (14 flip-flops more). The copies carry ``keep`` so that synthesis does not merge
them again.

==============================  ==============  ==============
figure, placement estimate      run 016         run 017
==============================  ==============  ==============
worst setup (ps)                -6.3            -271.2
setup TNS (ns)                  -0.05           -171.4
worst endpoint                  select gate     ``fld_data``
==============================  ==============  ==============

The run stopped after placement. The next run starts from synthesis with the copies.
