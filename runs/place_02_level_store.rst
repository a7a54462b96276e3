Level-store read and write paths at placement
=============================================

Cause and fix
-------------

The worst paths of ``place_01_first`` ran from the level store's bank selects
and E7 registers across the bank row. Three changes went into the next runs:

- Each facing pair of banks combines its two read words in the channel
  between them, so the OR tree across the row starts from eight pair words.
- The bank select flops, the read gates and the half-row update registers are
  fixed beside their banks before global placement, and the moved-word
  register above the middle of the row (``flow/global_place.tcl``).
- The level store's cones are mapped at a 300 ps ABC target, which gives
  parallel adders on the write path instead of ripple chains, and setup is
  repaired with 20 ps of margin before legalization and once more after it.

Results
-------

Detailed placement at SS, 5% OCV, 27 ps uncertainty, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Group
     - place_01 (554f950)
     - pairs and fixed cells (2e9eb40)
     - final (e9b0db1)
   * - Level-store read mux (E7)
     - -233.2
     - -3
     - +7.9
   * - Level-store write, 16 banks (E8)
     - -127.7
     - -5
     - +26.4
   * - Rank stage 1 (E3)
     - +7.2
     -
     - +24.6
   * - Rank stage 3 (E5)
     - +1.8
     -
     - +31.0
   * - Rank stage 4 (E6)
     - not found
     -
     - +72.9
   * - Base subtract (E2)
     - +57.4
     -
     - +49.9
   * - PHY data
     - +162.3
     -
     - +157.7
   * - WNS / TNS
     - -233.2 ps / -9.95 ns
     - -5.1 ps / -12.3 ps
     - +7.3 ps / 0

The final run's synthesis gave 33,063 logic cells (4,279 um2) and 53.3%
utilization at synthesis on the same 505.4 x 252.7 um die. The placed figures
use ideal clocks, so hold, clock skew and the tree's own latency are judged
only after the clock tree.
