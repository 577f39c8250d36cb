Placement 01 and 02: reset recovery
===================================

The first placement of the full design (run 1) reached placement at 62%
utilization, with the die limit lifted on the command line since the
cells are over budget (``make place DIE_AREA_LIMIT=8000000``, see
``synth-01-first-counts.rst``). Its worst setup paths were all recovery
checks from the core reset synchronizer:

::

    Startpoint: u_core_reset.second_stage$_DFF_PN0_
    Endpoint: u_store.g_half[0].g_antenna[1].u_sram.port_bist_men$_DFF_PP0_
              (recovery check against rising-edge clock clk)
       0.303 ^ u_core_reset.second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.501 ^ _173098_/X (sg13g2_mux2_2)
       0.620 ^ rebuffer41479/X (sg13g2_buf_8)
       ...   (31 rebuffer and 14 load_slew buffers in a row)
       6.378 ^ u_store.g_half[0].g_antenna[1].u_sram.port_bist_men$_DFF_PP0_/RESET_B
      -0.338   slack (VIOLATED)

The synchronized reset drives the RESET_B pins of all 29,000 flops. Design
repair built a buffer tree for it, and timing repair then strung buffers in a
row on its branches, one repair after another, until the far store port
registers lost 6 ns to it. The register-to-register paths had been closed to
within 0.1 ns.

Fix: the placement script collects the nets from every RESET_B pin back
through buffers and inverters to the first gate, holds them (do not touch)
during timing repair, and frees them afterwards. The tree that design repair
built is then kept as it is. Run 2 placed the same netlist with that change.

======================== =========== ===========
figure (func, slow)      run 1       run 2
======================== =========== ===========
WNS                      -0.338 ns   -0.122 ns
TNS                      -5.247 ns   -1.432 ns
worst recovery slack     -0.338 ns   +0.298 ns
worst path group         reset       SRAM read
======================== =========== ===========

In run 2 the worst paths are the store and estimate read captures, the
macro's clock-to-output (about 5.3 ns) into the capture register beside it:

::

    u_store.g_half[1].g_antenna[7].u_sram.u_macro/A_DOUT[4]
      -> u_store.g_half[1].g_antenna[7].u_sram.rd_data[4]$_DFF_P_/D   -0.122
    u_est_buffer.g_antenna[7].u_sram.u_macro/A_DOUT[8]
      -> u_est_buffer.g_antenna[7].u_sram.a_rdata[8]$_DFF_P_/D        -0.114

With ideal clocks these are expected to miss by about 0.1 ns. The clock tree
will clock the macros about 0.3 ns ahead of their port registers, as planned,
which gives them back. In run 1 the capture register of
``g_half[1].g_antenna[6]`` also sat far enough from its macro that four
inverters were put on the wire; placing the capture registers at the pins is
still to be enforced.

Not yet checked: hold (the ideal-clock figure, -0.69 ns, is the SRAMs' long
input hold and waits for the tree), and whether one reset synchronizer for
29,000 flops will also close after the clock tree. A synchronizer per unit in
the RTL would shorten these trees.
