Raw reset through the test bypass
=================================

Run top-p1 placed the top with the partition's views from run chan-p2 and missed the clock::

    stage: detail_place worst slack -81.0 ps, tns -868.2 ps

    Startpoint: rst_n (input port)
    Endpoint: u_chan3 (rising edge-triggered flip-flop clocked by clk)
         3   17.9   13.9   21.4   26.2 v rebuffer4456/Y (BUFx12f_ASAP7_75t_SL)
         2    2.9   25.0   72.0   98.1 v _28764_/Y (OA222x2_ASAP7_75t_SL)
                    61.1   15.3  403.9 v u_chan3/rst_n (rmp_chan)
                          -554.8  334.1   library setup time
                                  -69.8   slack (VIOLATED)

Flat synthesis had merged the ``test_mode`` multiplexer of ``reset_sync`` into the reset logic of the registers
behind it, in both levels. Case analysis on ``test_mode = 0`` could then no longer cut the arc from the raw reset, so
the raw ``rst_n`` reached hundreds of registers in timing. In the partition these paths sat under the reset's
``set_max_delay`` and met it, but its timing view turned them into a 554.8 ps setup arc on the ``rst_n`` pin, which the
top missed.

Synthesis now keeps ``reset_sync`` as a module of its own (``tools/synth.tcl``). Its multiplexer becomes one gate
(AO21 in the partition), and case analysis cuts the raw reset there.

.. list-table::
   :header-rows: 1

   * - Run
     - Top WNS (ps)
     - Top TNS (ps)
     - Setup of the partition's ``rst_n`` pin (ps)
   * - top-p1
     - -81.0
     - -868.2
     - 554.8
   * - top-p2
     - +16.2
     - 0
     - short (meta_q only)

In the top, the multiplexer of ``u_clk_reset`` still maps to an OA222 with a consensus term, so the path from the raw
``rst_n`` through it stays visible to timing under ``set_max_delay``. It meets that bound with 298.6 ps to spare
(run top-p2). The functional proof of the bypass under ``test_mode = 0`` rests on case analysis and has not been
checked otherwise.
