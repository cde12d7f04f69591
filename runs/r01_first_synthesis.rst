.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst
.. First full synthesis and the evaluator count
.. ----------------------------------------------------------------------------

=========================
r01: first full synthesis
=========================

The whole RTL was synthesized flat at 1.0 GHz against the SS LVT libraries
with five Forney evaluators per link (``FORNEY_UNITS`` = 5), by ``make synth``
on the first complete RTL. The count was far above the planned 50,000 placed
cells, so the evaluator count was lowered to the smallest value the
specification accepts, and the same RTL was synthesized again.

.. table:: Cell count against evaluators

   ================ ======== ========== ================== ===============
   ``FORNEY_UNITS`` Cells    Registers  Standard cells um2 Macros um2
   ================ ======== ========== ================== ===============
   5                71,810   11,741     9,969.8            4,494.3
   2                64,031   12,001     9,185.4            4,494.3
   ================ ======== ========== ================== ===============

Two evaluators save about 1,350 cells a link in ``rs_correct`` and add the
root queue's registers. Four evaluators were larger than five in unit
synthesis (6,184 against 5,869 cells for ``rs_correct``), so the values worth
weighing were 5, 3 and 2, and 2 comes nearest the planned size. The decode
latency rises by the queue's three cycles to 181, within 224.

The count stays about 28% above the plan even at two evaluators. The plan's
unit estimate put the core domain at 3,500 cells, and it synthesized to about
8,700, mostly counters, flags and the inverters behind the kit's QN-only
flops. The specification's planned size is corrected to the measured count in
its section 9, and the outline follows the measured area.

Synthesis reported a worst slack of -69.8 ps (TNS -181 ps) by its own
estimate, on a path from ``u_marker_lock.input_data`` to
``u_marker_lock.lane_mismatch`` in link 3. The same path met after placement
and buffering, so no RTL change was made for it (run r02).
