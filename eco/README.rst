Release 1.2: GROUP_COUNT as a functional ECO
============================================

Release 1.2 adds one read-only APB register, ``GROUP_COUNT`` at 0x010,
to release 1.1's node. The RTL, bench and test inputs of release 1.1 are
frozen, so the change lives here as ``release_1_2.patch``, a unified diff
against the repository's ``rtl/``, ``tb/``, ``designs/``, ``tests/cases/``
and ``constraints/``. Nothing outside this folder is patched, and release
1.1 builds exactly as before.

``make eco-src`` copies those folders to ``build/iqr_node_eco/src``, applies
the patch with ``patch -p1`` (a hunk that needs an offset or fuzz fails),
and points the copy's design description at the copy's files. Everything
of release 1.2 reads the copy:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-synth``
     - The copy synthesized with the release's script and settings
       (``build/iqr_node_eco/synth.v``)
   * - ``eco-patch``
     - The functional patch, derived from the two synthesized netlists by
       ``scripts/functional_patch.py`` (``patch.tcl``, ``patch_report.txt``)
   * - ``eco-layout``
     - The patch applied to release 1.1's final node database in seven
       stages of ``flow/node/functional_eco.tcl``, each saving its
       database: ``inserted``, ``placed``, ``clocked``, ``scanned``,
       ``global_routed``, ``detail_routed`` (with fill) and ``final``
       (repairs, netlist, SPEF)
   * - ``eco-gds``, ``eco-views``
     - GDS, LEF, Liberty at SS, TT and FF, and SDC of the ECO'd node
   * - ``eco-equiv``
     - Equivalence of the ECO'd netlist with the patched RTL
   * - ``eco-signoff``
     - ``signoff/iqr_node_eco.toml``, with its ``[frozen]`` table against
       release 1.1's final DEF
   * - ``eco-checks``, ``flat-timing-eco``
     - The project's own checks of the routed node, on the ECO'd node

``make signoff`` runs all of them after release 1.1's own.

To change the patch, edit a copy of the tree and diff it against an
untouched one from the top of both, for example
``diff -ruN a b > eco/release_1_2.patch`` with ``a`` and ``b`` holding
``rtl``, ``tb``, ``designs``, ``tests`` and ``constraints``.
