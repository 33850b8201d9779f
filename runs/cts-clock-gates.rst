Clock tree: clock gates, SRAM clocks and hold
=============================================

The clock tree stage (``flow/cts.tcl``) was run by hand on the third
placement's database in a build folder of its own, with 6 to 8 threads.
These runs decided how the stage treats clock gates, SRAM clock pins and
hold repair.

Gated and ungated branches
--------------------------

With the tree builder's own settings and the SRAM clock pins taken off the
tree, the 43 clock gates of the RTL (up to 354 registers each) formed a tree
of their own, clocked about 170 ps ahead of the ungated registers::

    Clock clk_core
     403.90 source latency fetch.issued_line[7]$_SDFF_PP0_/CLK ^
    -170.49 target latency compare.compare_gate.gate/CLK ^
     252.61 setup skew

    [INFO RSZ-0094] Found 7234 endpoints with setup violations.
    ... -250.980 ... window.queue_slot\[8\].entry_gate.gate/ENA

The worst paths were clock-gating checks. ``xs_ready`` reached the enables of
the ``xs_`` queue's clock gates through the queue's push decision, so an input
with 292 ps of external delay ran through 580 ps of logic into a gate clocked
early. ``-balance_levels`` and ``-no_insertion_delay`` changed the skew by
less than 30 ps either way.

Two changes followed. The RTL now writes the queue's tail entry whenever a
beat arrives, so no ready input reaches a clock gate (commit ``441b6bf``).
The stage splits every clock gate with more than 32 registers into clones,
one for each cluster of registers (``flow/clock_gates.tcl``, 278 clones), so
every gated branch is one leaf deep. The mean clock arrivals of the gated and
ungated registers then lay within 14 ps of each other (389.0 and 375.5 ps at
the slow corner), and ``flow/balance.tcl`` had nothing to add. The gating
checks still start with up to 231 ps of negative slack before repair.

SRAM clocks
-----------

Each SRAM's clock pin is taken off the tree before it is built and joined
to the leaf net of the nearest ungated register afterwards, so the SRAMs are
clocked with the registers around them rather than on an early tree of
their own.

Hold
----

After setup repair the design failed hold at about 3,500 endpoints at the fast
corner: 2,606 scan inputs between registers on gated and ungated branches,
about 550 SRAM data, address and control pins (the fakeram views ask for up
to 50 ps of hold), and 343 data inputs. A hold margin of 15 ps stopped the
repair at the buffer limit::

    final |  0 | 13575 | 0 | +5.6% | -17.324 | -112.299 | lanes[1].symbol.read_byte[7]$_SDFF_PP0_/SI
    [ERROR RSZ-0060] Max buffer count reached.

With 5 ps of margin and the limit raised to 40% of the instances, hold was
met with 8,171 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at 833.3 ps
     - Failing endpoints
     - Setup WNS at 869.6 ps
     - Hold WNS
     - Hold buffers
   * - stock settings, before repair
     - -251.0 ps
     - 7,234
     - not read
     - not read
     - 
   * - gates split, margin 15 ps
     - +1.1 ps before hold repair
     - 0
     - not read
     - -17.3 ps (stopped)
     - 13,575
   * - gates split, margin 5 ps
     - -3.0 ps
     - 7
     - met
     - met (5 ps margin)
     - 8,171

The last run has 71,065 standard cells, 0.42% of them SLVT. These are flow
figures with estimated wires, both corners loaded in one session. The
registers still span 197 to 404 ps of clock latency, and the port-register
skew against the 41.7 ps target has not been measured yet. Reordering the
scan chains by clock leaf after the tree would remove most of the 2,606 scan
hold misses and their buffers, and is not done yet.
