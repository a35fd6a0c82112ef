Release 1.2 run
===============

Release 1.2 is commit ``90a557f``. Its figures come from one ``make
signoff`` of that commit from a clean checkout with an empty build folder,
as the review's row S1 asks: the repository was cloned, commit ``90a557f``
checked out, ``build/`` linked to an empty folder, and ``make signoff`` run
with no arguments on 15 cores. It started at 13:24 and ended after 8,459 s
(2 h 21 min) with::

    SIGNOFF PASS msa_station: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS navsari_msa: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff exit 0 after 8459 s at commit 90a557fec060e1d625dcfed68101a78e98e23d33

The ``record`` check passed at both levels (17 of 17 figures each within
its tolerance of runs/signoff.csv, which holds r21's rows). Every figure
below equals r21's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to GDS
     - Detailed route
     - ECO
     - Sign-off
   * - station
     - 42 min
     - 1,379 s
     - 691 s (and 24 s for the shift session)
     - beside the top's build; DRC 1,051 s
   * - top
     - 68 min, from the station's views
     - 3,072 s with its antenna rounds
     - 199 s (and 18 s for the shift session)
     - beside the own checks; DRC 1,834 s

The top's first detailed route took 3,072 s here against 4,057 s in r21,
where other runs shared the machine; its result is the same.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Station
     - Top
   * - Setup, slow (ns)
     - +0.087 (``link_data[76]`` into bank 3's write data)
     - +0.590 (``stn3_link_data[76]`` into station 3)
   * - Hold, fast (ns)
     - +0.066
     - +0.037
   * - Power, workload (mW)
     - 16.28
     - 82.68
   * - IR drop
     - 0.27%
     - 1.13% (VSS), 0.73% (VDD)
   * - Cell area (um2)
     - 357,606
     - 276,251
   * - DRC, LVS, antennas, routing
     - 0, pass, 0, pass
     - 0, pass, 0, pass
   * - Mutants caught
     - 29 of 30, 18 of 20 in control
     - 26 of 30, 17 of 20 in control
   * - Coverage, lines and branches
     - 99.69%, 99.19%
     - 99.00%, 98.65%
   * - Decap fill
     - 36,427 ``decap_8``, 2,927 ``decap_4``
     - 151,926 ``decap_8``, 3,597 ``decap_4``

Own checks
----------

All passed in the same ``make signoff``, with r21's figures: four-state (20
control bits), scan at both levels (8 chains of 319 to 328 flops; 9 chains of
102 to 1,560), clock (station alone 2.159 ns insertion and 0.521 ns skew at
the slow corner; both levels 4.214 ns and 0.542 ns slow, 1.966 ns and 0.282
ns fast; bank leads at most 0.238 ns), hold cells (5.71% and 1.91% of cell
area), outline (52.3% as placed), TopMetal2 spacing (27.8 um) and flat
timing in both modes at the slow and fast corners (func setup +0.191 ns slow,
hold +0.039 ns slow and +0.041 ns fast; 0 of 1,180 station port bits outside
their budgets in either mode or corner).

Maps and pictures
-----------------

``make spare-maps`` and ``make pictures`` on r22's build, in the release
clone, wrote spare maps and pictures equal to those in runs/ from r21: the
maps and six pictures byte for byte, and the README's reduced copy pixel for
pixel (its file carries the time it was written). A count of the final
databases gave the decap and fill cells above, and 4,782 ``fill_1`` and
4,474 ``fill_2`` (station), 4,731 and 4,076 (top), as in r21.

The final DEF of each level, written by r22, equals r21's line for line
apart from its header comments, so r21's metal-only trials and r23's stage
runs on r21's databases hold for the release databases as well.

Release bars
------------

After the ``make signoff``, the sign-off command judged each level on r22's
build with the release bars, each run given its own ``--out`` and the top's
started after the station's had ended, so that no run rewrote a folder that
another read:

* ``signoff run signoff/msa_station.toml --release --out
  build/signoff/msa_station_release``: SIGNOFF PASS, 30 passed (DRC 399 s).
* ``signoff run signoff/navsari_msa.toml --release --out
  build/signoff/navsari_msa_release``: SIGNOFF PASS, 31 passed (DRC 776 s),
  its levels check reading the station's release-bar run.

Both gave the figures above. At both levels the command notes that the
kit's extra rules were not run, since each is a release of over 10,000
cells.
