Clean placement at the committed flow
=====================================

RTL of commit ``101ac97``, flow of ``df00de9`` (setup repair at placement, ``scan_en`` bounded by
the shift period from the floorplan on). ``make place FLOW_BUILD=build/p4e NUM_CORES=4`` from an
empty build folder, beside other runs. This is the flow that CI runs.

.. code-block:: text

   synthesis                139298 cells            34 min 55 s
   floorplan                                         1 min 4 s
   global placement                                  27 min 20 s (40 min in full-p4c)
   resize and setup repair  worst slack max -101.69  tns max -17527.31
                            [INFO RSZ-0094] Found 470 endpoints with setup violations.
                            worst slack max 0.01     tns max 0.00       (repair 91 s; stage 5 min 12 s)
   detailed placement                                3 min 26 s

Placed timing (``3_place.odb`` with ``3_place.sdc``, placement parasitics, both corners):

.. code-block:: text

   worst slack max -3.77      tns max -19.45      worst slack min -11.72

Result
------

Placed WNS -3.8 ps at SS in ``func`` mode, with scan flops, clock gates, 5% OCV and 35 ps
uncertainty, against the placed target of -62 ps. Hold is left to the tree stage.
