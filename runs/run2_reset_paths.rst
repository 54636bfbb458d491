Run 2: raw resets in the functional logic
=========================================

The first run on the block's RTL reached placement at 54.1% utilization with
-0.18 ns of setup slack before timing repair.

Cause and fix
-------------

The placed timing showed ``cfg_rst_n`` reaching a functional register under the reset
bound of 3.5 ns, although test mode was held at 0::

    Startpoint: cfg_rst_n (input port)
    Endpoint: u_axil_regs.s_axil_rresp[1]$_SDFF_PP0_
    Path Group: path delay

Synthesis had merged the test-mode bypass mux of the synchronizer into the logic behind
it. The merged gates do not depend on the raw reset when test mode is 0, but the timer
cannot see that, and the crossing check would count the raw reset as reaching
registers outside the synchronizer. Synthesis now keeps ``fwc_reset_sync`` apart, and
in run 3 the reset ports reached only the first synchronizer stages and the bypass
muxes.

==========================================  =====  ==================
Early sign-off figure                       Run 2  Run 5
==========================================  =====  ==================
Endpoints that the exceptions cover         226    8
==========================================  =====  ==================
