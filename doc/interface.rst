leveret-epc interface
=====================

Top level ``leveret_epc``
-------------------------

======================== ===== ======= ==============================================
port                     dir   clock   meaning
======================== ===== ======= ==============================================
``clk``                  in            compute clock, 1.125 GHz
``rst_n``                in    async   reset of the ``clk`` domain, active low
``in_valid``             in    clk     dose word offered
``in_data[63:0]``        in    clk     eight doses, lowest column in bits 7:0
``in_ready``             out   clk     dose word taken when ``in_valid`` is high
``out_valid``            out   clk     corrected word offered
``out_data[63:0]``       out   clk     eight corrected doses, lowest column in bits 7:0
``out_ready``            in    clk     corrected word taken when ``out_valid`` is high
``ring_clk``             in            configuration ring clock, 100 MHz
``ring_rst_n``           in    async   reset of the ``ring_clk`` domain, active low
``ring_shift``           in    ring    shift the ring by one bit
``ring_update``          in    ring    load the hold register from the ring
``ring_in``              in    ring    serial data into the ring
``ring_out``             out   ring    serial data out of the ring
``scan_en``              in            scan shift enable
``scan_in[12:0]``        in            scan chain inputs
``scan_out[12:0]``       out           scan chain outputs
======================== ===== ======= ==============================================

A word moves on a rising ``clk`` edge with valid and ready both high. Valid
never falls before its word has moved, except in reset, and the word does not
change while it waits.

Scan chains 0 to 11 each run through the four chains of tile 0 to 11 and then
through a share of the top's ``clk`` registers. Chain 12 holds the ``ring_clk``
registers. The reset synchronizers and clock-domain synchronizers are not on
any chain.

Tile ``epc_tile``
-----------------

==================== ===== =====================================================
port                 dir   meaning
==================== ===== =====================================================
``clk``              in    clock
``rst_n``            in    synchronous reset, active low, synchronized by the top
``win_valid``        in    window word present
``win_index[5:0]``   in    word index in the window, 0 to 35
``win_data[63:0]``   in    window word
``win_apply``        in    the window's block starts with the shadow configuration
``win_free``         out   the loading window buffer is empty
``wb_valid``         out   result word present
``wb_row[2:0]``      out   block row of the result word
``wb_data[63:0]``    out   eight corrected doses, lowest column in bits 7:0
``wb_ready``         in    the top takes the result word
``cfg_load``         in    shift ``cfg_data`` into the shadow configuration
``cfg_data``         in    serial configuration bit
``scan_en``          in    scan shift enable, also the clock gates' test enable
``scan_in[3:0]``     in    scan chain inputs
``scan_out[3:0]``    out   scan chain outputs
==================== ===== =====================================================

``LANES`` (default 2, accepted 1 to 3) sets the number of pixel lanes. It is
never overridden at instantiation.
