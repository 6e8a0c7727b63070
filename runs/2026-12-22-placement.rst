.. ============================================================================
.. 2026-12-22-placement.rst
.. First full-size placement of both levels
.. ============================================================================

===========================================
Run Record: First Placement of Both Levels
===========================================

1. Lane
=======

The lane was synthesized at full size with ``COMPARE_BYTES`` = 16 and placed
on the 137.16 um outline (runs ``lane-synth-1`` and ``lane-place-1``). Timing
is at SS with 5% OCV, 30 ps setup uncertainty, scan flops and clock gates in,
and an ideal clock. The placement report gave the lines below.

::

    gplace setup WNS 40.8 ps TNS 0.0 ps, 0 failing endpoints
    place setup WNS 79.1 ps TNS 0.0 ps, 0 failing endpoints
    Design area 9682 um^2 52% utilization.

The worst register-to-register path runs from ``u_match/in_continuation`` to
``u_hash/fifo_count[3]`` with 21 levels and 122.5 ps of slack, so no RTL change
was needed at this stage. The worst paths overall are the ``link_out_data``
port paths, which carry the minimum-delay budget of the inter-partition hold
margin. SLVT was 9.9% of cells.

The synthesized lane has 24,757 cells against the planned 22,000. A synthesis
of the lane at the other compare widths gave 20,132 cells at 8 and 29,370 at
32, with the worst lane within 5 cycles of the 16-byte figure at either in the lane unit bench.
``COMPARE_BYTES`` stays at 16, the planned width on which the cycle budget
rests.

2. Top
======

The top was placed on the placed lane's abstract and SS view. The first
placement (``top-place-1``) stitched the top's 5,186 own ``clk`` flops into
the six chains that the ports then allowed, 864 flops each, which breaks the
limit of 500 flops a chain. The scan ports were widened from 72 to 78
(commit ``389bebf``), giving twelve ``clk`` chains and two ``hclk`` chains,
and the top's SDC was brought to the new chain numbers (``ca9202e``).

The second placement (``top-place-2``) gave the figures below.

=========================== ============== ==============
Figure                      top-place-1    top-place-2
=========================== ============== ==============
``clk`` chains              6              12
Longest chain (flops)       864            433
``hclk`` chains             2              2
Setup WNS at SS             not recorded   38.9 ps
=========================== ============== ==============

Global placement of the top showed -237 ps on the scan feed-through paths
from ``scan_in`` to the lanes' ``scan_in`` pins, which repair closed. The
figures rest on the lane's placed view with ideal clocks and are estimates
until the lane is routed.

3. Not checked
==============

No clock tree was built at the top, and neither level was routed in these
runs, so hold, insertion, skew and IR drop were not measured.
