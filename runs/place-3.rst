place-3: receive strip at 200 um
================================

With the pipelined filter the 170 um receive strip was placed at 50.2%, and
the flow's own check stopped detailed placement:

.. code-block:: text

   [INFO FLW-0402] ECO region 337.9 340.2 508.3 3987.9 um: 50.2% placed
   [ERROR FLW-0403] ECO regions reach 50.2%, limit 50%

The strip was widened to 200 um, taken from the centre column. The same RTL
then placed with every ECO box below the limit:

.. code-block:: text

   [INFO FLW-0402] ECO region 337.9 340.2 538.1 3987.9 um: 42.8% placed
   [INFO FLW-0402] ECO region 538.1 1629.2 638.1 1829.5 um: 45.2% placed

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - setup WNS, ``func``, slow (ns)
     - -0.253
     - -0.254
   * - setup TNS (ns)
     - -5.4
     - -1.9
   * - hold WNS, fast (ns)
     - -0.033
     - -0.051
   * - receive strip density
     - 49.1% (170 um)
     - 42.8% (200 um)

Not run: global routing, clock tree, DRC.
