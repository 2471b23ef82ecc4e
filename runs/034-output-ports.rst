034: output ports, traced and moved
===================================

Run 034 is a set of trials on the two wide output buses, each a build of its own from an empty folder through
placement or global routing at 4 threads, beside the release run 033. The baseline is run 033's own build of commit
3b687e1. Placement figures use the placement estimate with ideal clocks, global-routing figures the guides' estimate
with propagated clocks, both at SS in the functional mode.

Trace of the output paths on a routed database
----------------------------------------------

Run 031's routed database before its ECO (``5_route.odb`` with the ECO's extraction, ``5_4_eco_before.spef``) was
timed with the functional constraints. ``fld_data`` misses setup on 20 outputs or more, from -15.8 to -76.1 ps, and
``hout_data`` from -23.9 to -41.8 ps; every other output meets it (``hout_valid`` +55.7, ``prdata`` +59.3,
``fld_valid`` +180.4 ps), and hold at FF is met on both buses (+32.0 and +44.5 ps). The worst path::

    Fanout    Cap   Slew  Delay   Time   Description
                          279.8  279.8   clock network delay (propagated)
        17   17.3   81.7   91.0  370.8 ^ u_fields_buffer.g_slice[5].slice_front$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_SL)
        25   22.4   30.1   41.5  412.4 ^ load_slew6657/Y (BUFx16f_ASAP7_75t_L)
        28   29.0   30.6   35.3  447.7 ^ load_slew6656/Y (BUFx16f_ASAP7_75t_L)
        33   50.9   90.4   56.4  504.0 v _109403_/Y (CKINVDCx6p67_ASAP7_75t_SL)
        32   45.2   39.9  107.4  611.4 v wire6117/Y (BUFx24_ASAP7_75t_L)
         1   25.6  322.8  177.2  788.6 ^ _109407_/Y (AOI21x1_ASAP7_75t_L)
         1    5.4   44.5   96.1  884.7 ^ output1309/Y (BUFx2_ASAP7_75t_L)
                                 885.4   data arrival time
                                 809.4   data required time (360 ps outside the block)
                                 -76.1   slack (VIOLATED)

Two causes share it. The register that names the slot at the port drives its slice's 64 output multiplexers
through four levels of buffers (240 ps), and the multiplexer, an AOI21x1, drives 25.6 fF of wire to the port buffer
at the pin (177 ps, slew 323 ps). The ``hout_data`` paths have the same shape. At placement both buses met or
nearly met setup (-0.9 and -2.8 ps), so the loss comes with the routed wires.

Trials
------

* Region: the halo-out slot registers (530 cells) were put into a region of the database 85 x 12 um over the
  ``hout_data`` pins before global placement. Neither placer read it; the placement came out identical to the
  baseline's, figure for figure. Dropped.
* Select copies, first form: every 16 output bits with their own copy of the slot register, each toggling on the
  port handshake (48 copies in the fields buffer, 16 in the halo output; 48 more flip-flops). The outputs gained
  (``fld_data`` +13.5 ps, ``hout_data`` +1.4 ps at placement), but the handshake now reached 48 registers along the
  south edge and they became the worst paths (-32.9 ps).
* Select copies, second form: four copies a 64-bit slice, all loading the first copy's next value, so that the
  handshake reaches one gate a slice as before. The bench, coverage and mutants pass unchanged (``signoff run --only
  lock,design,bench,coverage,mutants``: 1,056 cycles a step, 99.9% of lines, 96.7% and 95.0% of mutants caught,
  survivor 24 as before), and synthesis keeps all 64 copies. The placement came out worse elsewhere (stencil
  coefficients, read selects), and global routing gained on the baseline, but the output buses did not change
  beyond noise. Its effect on the routed multiplexer wires is untested; not taken.
* Pins by slice: each 64-bit slice of ``hout_data`` centred over its port multiplexers as run 031 placed them (x =
  334, 365, 420 and 486 um for slices 2, 3, 0 and 1). The port buffers come within 7.6 um of their pins on average
  and 41 um at most, and setup is no worse at placement or global routing. Taken into the pin script.

=====================================  ===============  ===============  ===============  ===============
placement                              baseline         select copies 1  select copies 2  pins by slice
=====================================  ===============  ===============  ===============  ===============
worst setup / TNS (ps)                 -3.5 / -58.7     -32.9 / -233.6   -32.3 / -1,824   -2.9 / -42.2
failing endpoints                      33               45               132              25
worst ``fld_data`` (ps)                -0.9             +13.5            +6.6             +0.5
worst ``hout_data`` (ps)               -2.8             +1.4             -23.4            +6.7
``hout_data`` buffer to pin (um)       77.3 (max 190)   77.9 (max 184)   77.1 (max 191)   7.6 (max 41)
``fld_data`` buffer to pin (um)        20.1 (max 110)   20.8 (max 101)   21.0 (max 114)   21.5 (max 138)
=====================================  ===============  ===============  ===============  ===============

=====================================  ===============  ===============  ===============
global routing, after the hook         baseline         select copies 2  pins by slice
=====================================  ===============  ===============  ===============
setup at SS, hook's last line (ps)     -54.9            -2.5             -14.7
hold at FF, hook's last line (ps)      +8.4             +7.2             +2.9
slew and capacitance violators         30               0                0
worst setup / TNS (ps)                 -54.9 / -326     -5.2 / -15       -7.4 / -14
failing endpoints                      22               6                3
worst ``fld_data`` / ``hout_data``     +10.8 / +1.0     +6.3 / +8.5      +8.9 / -0.5
=====================================  ===============  ===============  ===============

The baseline's -54.9 ps at global routing is one path from ``u_sequencer.b_latest``, whose output drives 35.6 fF at a
slew of 457 ps after the hold repair; its detailed routing and ECO are run 033's.

What was not checked: no trial was routed in detail, so none shows the routed multiplexer wires that cause the
misses above; the pins' effect on the model check, which needs the views of a routed build, is for the next full
run. The placement of this design moves far on small changes (the second form of the copies changed 64 registers
and moved the worst slack by 29 ps elsewhere), so single placement figures within about 10 ps are noise.
