ECO patches
===========

Release 1.0's RTL, bench and cases stay as they are, so that ``make`` still
rebuilds its databases. Each change made as an ECO is a set of patches here,
which ``make`` applies in file-name order with ``patch -p1`` to a copy of
``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``designs/`` in
``build/eco1/src``. The copy's design file, ``build/eco1/tso_top.json``,
names the patched RTL and bench for sign-off.

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``10-pll-cfg-rtl.patch``
     - ECO 1, RTL: a PLL_CFG write whose dividers equal those that the PLL runs
       with is taken and loads nothing
   * - ``20-pll-cfg-bench.patch``
     - ECO 1, bench, reference model and cases: the model's rule, the bench's
       expectations and the new runs

To change a patch, apply the earlier ones to a copy of the repository, edit
the copy and write the patch again with ``diff -u`` from the repository
root, with ``a/`` and ``b/`` prefixes. The cases under ``tests/cases/`` are
written by ``model/make_cases.py``, so the bench patch carries both the
generator's change and the cases it writes.

The layout side of the ECO is ``flow/tso_top/eco.mk`` and
``flow/tso_top/eco.tcl`` (see the run record ECO 1).
