Grade set-up
============

The block is closed for a 20-year end-of-life grade on the unchanged IHP
SG13G2 kit. ``constraints/grade.tcl`` holds that grade. It is sourced by the
SDC of both levels (``constraints/rake_branch.sdc``,
``constraints/rake_top.sdc``), by the clock tree, routing and ECO stages, by
the own checks and by the hand-off views check, and ``make grade`` prints
what it derives without loading a design. The setup and hold arcs of the
hand-off Liberty views hold its derates (:doc:`integration`, Views).

Derates
-------

Every cell and net delay takes 5% on-chip variation, early and late. Late
cell delays take a further 6% for aging at the slow and typical corners. The
fast corner is left unaged, so that hold is judged on the fastest cells.

.. list-table::
   :header-rows: 1

   * - delay
     - slow and typical
     - fast
   * - cell, late
     - 1.05 x 1.06 = 1.113
     - 1.05
   * - cell, early
     - 0.95
     - 0.95
   * - net, late
     - 1.05
     - 1.05
   * - net, early
     - 0.95
     - 0.95

The role comes from the sign-off configuration, or from ``GRADE_ROLE``
(``slow``, ``typical`` or ``fast``) in a session of the project's own. A
flow session loads its corners together, and OpenSTA applies one derate to
all of them, so without a role the aged set is applied.

Limits
------

The transition and fanout limits are the tighter of the requirement and the
kit. The kit's figures are the smallest ``max_transition`` and
``max_fanout`` found in the standard-cell Liberty files of the three corners
(``sg13g2_stdcell_slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` in the flow platform). The trunk rule doubles the default
width of each routing layer from Metal4 up, and the least spacing that the
technology LEF gives for that width.

.. list-table::
   :header-rows: 1

   * - limit
     - requirement
     - kit
     - applied
   * - max transition, data
     - 0.9 ns
     - 2.5074 ns
     - 0.900 ns
   * - max transition, clock
     - 0.45 ns
     - 2.5074 ns
     - 0.450 ns
   * - max fanout
     - none stated (8 in ``grade.tcl``)
     - 8
     - 8
   * - trunk, Metal4
     - double width and spacing
     - width 0.20 um, spacing 0.21 um
     - 0.400 um, 0.420 um
   * - trunk, Metal5
     - double width and spacing
     - width 0.20 um, spacing 0.21 um
     - 0.400 um, 0.420 um
   * - trunk, TopMetal1
     - double width and spacing
     - width 1.64 um, spacing 1.64 um
     - 3.280 um, 3.280 um
   * - trunk, TopMetal2
     - double width and spacing
     - width 2.0 um, spacing 2.0 um
     - 4.000 um, 4.000 um

On the installed kit ``make grade`` prints:

.. code-block:: text

   grade: role slow, cell delay late 1.1130 early 0.9500, net delay late 1.0500 early 0.9500
   grade: max transition data 0.900 ns, clock 0.450 ns (kit 2.5074 ns)
   grade: max fanout 8 (kit 8)
   grade: trunk on Metal4 width 0.400 um spacing 0.420 um
   grade: trunk on Metal5 width 0.400 um spacing 0.420 um
   grade: trunk on TopMetal1 width 3.280 um spacing 3.280 um
   grade: trunk on TopMetal2 width 4.000 um spacing 4.000 um

Where a design is loaded, the derates are applied with
``set_timing_derate``, the data transition and fanout limits on the design,
and the clock transition limit on every clock path.

Refusal
-------

``make grade-refuses`` runs the set-up twice on bad inputs and passes only
if both are handled:

.. list-table::
   :header-rows: 1

   * - input in ``tests/cases``
     - given by
     - required outcome
   * - ``grade_no_transition/stdcell.lib``, a Liberty stub with a fanout
       limit and no transition limit
     - ``GRADE_LIBS`` in place of the kit's Liberty files
     - ``grade.tcl`` stops with an error
   * - ``grade_loose_transition/requirement.tcl``, a data transition
       requirement of 3.0 ns
     - ``GRADE_OVERRIDE``, sourced after the requirement figures
     - the data limit is printed at the kit's figure

With the installed kit the two runs give:

.. code-block:: text

   grade: no transition or fanout limit found in tests/cases/grade_no_transition/stdcell.lib
   grade: max transition data 2.507 ns, clock 0.450 ns (kit 2.5074 ns)

The target compares the printed data limit with the kit's figure rounded to
three places. With the tightening removed from ``grade.tcl`` it failed as
it must, with "grade kept a 3.0 ns requirement above the kit's 2.5074 ns".
Neither variable is set in the flow, and without them ``grade.tcl`` prints
the lines above unchanged.
