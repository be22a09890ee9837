Clock wire at the tree stage
============================

Run trunk-met5's tree reached its latest sink at 4.98 ns at the tree stage and at 6.05 ns routed, 21% later. A tree cannot be judged at a stage that reads it a nanosecond early, so the clock wire that the tree stage uses was measured against sign-off's extraction of trunk-met5's routed clock nets.

``scripts/clock_wire_rc.tcl`` reads a layout at the slow corner in the functional mode, once with sign-off's SPEF (``WIRE_RC_PASS=extracted``, the SPEF of the whole sign-off run whole4) and once with the placement estimate at a given clock wire capacitance (``WIRE_RC_PASS=estimated``). It sums the wire capacitance of the trunk nets (those with the wide rule) and of the leaf nets, and compares every sink's late arrival with the extracted one. It stops on a net or sink that is missing from the other pass. The passes were run with OpenROAD's timer on the final DEF of trunk-met5 and on its tree-stage DEF (``build/r15/cts.def``)::

  extracted, final layout: trunk 493 nets 29.226 pF, leaf 1042 nets 27.256 pF, sinks mean 5.603 ns, latest 6.056 ns

.. list-table::
   :header-rows: 1

   * - Estimate
     - Trunk C, extracted over estimated
     - Leaf C, extracted over estimated
     - Mean arrival (ns)
     - Latest arrival (ns)
   * - 0.215 fF/um (met3, the platform's clock wire), final layout
     - 1.119
     - 0.981
     - 5.405 (-3.5%)
     - 5.612 (-7.3%)
   * - 0.24 fF/um, final layout
     - 1.002
     - 0.981
     - 5.664 (+1.1%)
     - 5.902 (-2.5%)
   * - 0.24 fF/um, tree-stage layout
     - 1.004
     - 0.982
     - 5.644 (+0.7%)
     - 5.872 (-3.0%)

With 0.24 fF/um the estimate predicts the routed tree within 3%, on the final layout and on the tree-stage layout alike, so the repairs and routing after the tree stage moved the tree little. The 21% came from the tree stage's own timing. The layout tool prices a trunk net by the layers that it will be routed on (met4 and met5, 0.148 and 0.154 fF/um in the platform's settings, at the layer's own width), not by the clock wire value. Read in the layout tool on trunk-met5's tree-stage database, the latest sink came at 4.984 ns with the platform's values and at 5.903 ns with met4 and met5 priced at 0.24 fF/um. The tree builder had built and balanced the tree against the lower figure.

The inverter trunk's clock tree stage (commits ``547b86c`` and ``0d229c6``) set the clock wire and the met4 and met5 layer capacitance to 0.24 fF/um, and the trunk resistance to half the layer's own, for double width, and its tree stage then predicted the routed tap means within 1.3% (``runs/clock-tree-inverters.rst``). That stage was not kept, and the release's flow, with the builder's tree, still times the trunk at the platform's values, so its tree-stage report reads the tree about 0.9 ns early. The leaf nets need no change.

The comparison stops on a net or sink that one pass has and the other has not: given run clock-nets' final layout against trunk-met5's extracted pass, it stopped at the first new clock net with exit code 2.

Not checked: the typical and fast corners (the wire ratio does not depend on the corner, the arrivals' share of wire does), and the resistance, which the passes did not separate from the capacitance.
