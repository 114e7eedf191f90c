Layer RC fitted to the block's extraction
=========================================

Until commit 2ebcd7e the flow's estimates used the platform's layer RC. On
the final layout of the CI flow of 5e3f9ab the correlation check read the
global-route capacitance at +8.04% in total against the sign-off extraction,
with 62.6% of the 26,939 routed nets over 20 um within 15%. The limits are
5% and 90%.

``make fit-layer-rc`` routes the final layout globally as the correlation
check does, writes each net's global-route length on every layer (one
estimate per layer at 1 fF/um there and nothing elsewhere), and fits one
capacitance per layer to the sign-off extraction (``SS.spef``) by least
squares on the relative error. The fit is then scaled so that the totals
agree. Resistance is fitted against the detailed-routed length on each
layer and the cuts of each via layer, because extraction sums the routed
wire. M1, V7, V8 and the clock wire carry too little wire to fit and keep
the platform's figures. The fitted table went into ``flow/layer_rc.csv``.

.. list-table:: Fit on the 5e3f9ab layout (24,663 nets found in all three files)
   :header-rows: 1

   * - Layer
     - Routed wire (um)
     - C platform (fF/um)
     - C fitted (fF/um)
     - R platform (ohm/um)
     - R fitted (ohm/um)
   * - M2
     - 94,297
     - 0.1845
     - 0.1559
     - 46.2
     - 29.7
   * - M3
     - 229,692
     - 0.1540
     - 0.1479
     - 36.3
     - 31.3
   * - M4
     - 268,761
     - 0.1894
     - 0.1732
     - 20.3
     - 18.0
   * - M5
     - 377,392
     - 0.1716
     - 0.1583
     - 19.3
     - 19.0
   * - M6
     - 312,799
     - 0.1761
     - 0.1603
     - 11.9
     - 11.9
   * - M7
     - 217,664
     - 0.1470
     - 0.1546
     - 12.5
     - 12.5

On the same global routes the fitted table gives 0.0% in total and 79.8%
of nets within 15%. That is the fit's own figure, on the nets that it
used; the correlation check has to read it again on a layout built with the
new table, whose placement and repair follow the new estimates. The
remaining spread is per net: the largest errors on the 5e3f9ab layout were
credit-unit clock and balance nets that global routing detours and the ECO
routes short, which no per-layer figure can follow. Reaching 90% within 15%
would need the estimate to see coupling or detours, so the check's second
limit is expected to stay open.
