Runs
====

Every run of the flow on the real RTL, in order. WNS, TNS and hold are at the slow corner in
``func`` mode with estimated wires at the stage reached, from the flow's own metrics. Overflow
and DRC count are empty until routing. Area is the standard-cell area at the stage reached.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - P
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial-p8
     - working tree, not committed
     - 8
     - global placement
     - 145,613 (synthesis)
     - -338
     - -436
     - -15
     -
     -
     - 20,155
     - ``trial-p8.rst``
   * - place-p4
     - ``860cfe8``
     - 4
     - detailed placement
     - 133,479 (synthesis)
     - -280
     - -188
     - -15
     -
     -
     - 18,565
     - ``place-p4.rst``
   * - place-p4b
     - ``fd1c4a1``
     - 4
     - detailed placement
     - 138,442 (synthesis)
     - -152
     - -41
     - -15
     -
     -
     - 18,599
     - ``place-p4b.rst``
   * - full-p4c
     - ``101ac97``
     - 4
     - global route (detailed route stopped in its second pass)
     - 139,298 (synthesis)
     - -29
     - -0.97
     - +4
     - 0
     -
     - 
     - ``full-p4c.rst``
   * - place-p4d
     - ``101ac97``
     - 4
     - detailed placement (setup repair hook on the resized database of full-p4c)
     - 139,298 (synthesis)
     - -5
     - -0.03
     - -11
     -
     -
     -
     - ``place-p4d.rst``
