Placement with the scan enable over-constrained
===============================================

The first two placements of the full RTL missed setup by almost 2 ns on every
scan flop. Neither figure said anything about the logic: the worst paths all
ended on an SDFH's ``SE`` pin.

Cause
-----

In the first placement ``repair_design`` repaired nothing, because the flow
buffered no port, and a net driven by a port is left alone. ``scan_en`` reached
its 6,600 loads unbuffered::

   [INFO RSZ-0094] Found 6602 endpoints with setup violations.
   final | 81 | 340 | 132 | 50 | 0 | +0.0% | -1881.582 | ... | u_kes.g_pe\[18\].theta\[2\]$_DFFE_PP_/SE

With ``buffer_ports`` added, the second placement buffered the net, and the
miss stayed. The shared SDC gave ``scan_en`` an input delay on ``pclk`` as
well as on ``clk``, because the enable reaches registers of both. Its paths
into ``clk`` registers then counted as ``pclk`` to ``clk`` crossings, bound to
one core cycle, with the 2 ns APB input delay in front::

   Startpoint: scan_en (input port clocked by pclk)
   Endpoint: u_kes.g_pe[15].theta[1]$_DFFE_PP_
   Path Group: path delay
    2000.00 2000.00 v input external delay
    ...    2777.28 v u_kes.g_pe[15].theta[1]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
     888.90  888.90   max_delay
   -1941.30   slack (VIOLATED)

Fix
---

The enable left the shared constraints. The flow's own file
(``constraints/flow.sdc``) times it against ``clk`` alone, with a bound of the
10 ns shift period, since it changes only while shifting. It stays free there,
so hold on shift paths behind the clock gates is still repaired. Sign-off holds
it by case analysis in both modes. ``buffer_ports`` stays in the placement
script.

.. list-table::
   :header-rows: 1

   * - placed database, SS, ideal clocks
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - first placement, no port buffers
     - -1,881
     - -10,810,378
     - 6,602
   * - second placement, ``scan_en`` on both clocks
     - -1,941
     - -10,914,593
     - 6,601
   * - second placement, timed with ``constraints/flow.sdc``
     - +10.7
     - 0
     - 0

The last row re-times the second database without placing it again. The
worst path is then a real one, ``chain_in_valid`` to the chain register.

Unchecked
---------

The enable tree is 22 buffers deep (777 ps), which the 10 ns bound allows.
Hold on it, and on every shift path, is measured only after the clock tree.
