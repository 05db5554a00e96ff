=====================================
R25 Fold Equivalence
=====================================

Release 2.0 carries release 1.4's function as ordinary RTL. Release 1.2's
and release 1.4's RTL patches were folded into ``rtl/`` (commit 37873d6),
and the register file's read path became one read multiplexer, with
ERROR_ADDRESS as its word 8 in place of an OR after a kept net.
``make fold-equiv`` proved the folded RTL equal to release 1.4's RTL at
both levels in the mode func, and ``make fold-equiv-bad`` failed on a wrong
reference, as it must.

1 Method
========

The reference is rebuilt from the release commit a407bc3 alone. Its
``rtl/`` and its two RTL patches are exported with ``git archive`` into
``$(BUILD)/fold/ref``, and the patches are applied in release order
(``eco/rtl.patch``, then ``eco/stop/rtl.patch``). The target stops when the
commit is missing from the clone or a patch does not apply. The working
tree's ``eco/`` is never read.

The folded RTL is synthesized with the project's settings at the 137 MHz
grade (``GRADE=137``): the pipe with its own script and flow constraints,
and the top with its register rules and the constraints of the mode func.
Each netlist is then compared with a reference written from release 1.4's
sources, with ``scan_en`` and ``test_mode`` held low. The two sides of each
proof are listed below.

===========  ==================================  ========================================
Level        Boxes                               Clocks and resets
===========  ==================================  ========================================
tmu_pipe     the four banks                      ``core_clk``
pegasus_tmu  the four pipes (release 1.4's pipe  ``core_clk`` and ``fabric_clk``, control
             view), span input, span setup,      rule off, both resets held low for 4
             the stepper and the merge           cycles
===========  ==================================  ========================================

The pipe's RTL is untouched by the patches and was proved all the same.
Span input, span setup, the stepper and the merge are boxes in the netlist
and in the reference alike (section 3). A box stands for its module only
while the module's text, and the text of all that it reads, is release
1.4's. The target therefore fails when any top source other than
``pegasus_tmu.sv``, ``tmu_regs.sv`` and ``tmu_axi_reader.sv`` differs from
release 1.4's. None of those three lies inside a box.

The commands were run with ``BUILD`` set to a build folder of this run and
the pipe's view taken from release 1.4's own rebuild in that folder.

.. code-block:: text

   make -f tools/fold.mk BUILD=... FOLD_PIPE_VIEWS=$BUILD/release_1_4/build/spare/tmu_pipe/views fold-equiv
   make -f tools/fold.mk BUILD=... FOLD_PIPE_VIEWS=$BUILD/release_1_4/build/spare/tmu_pipe/views fold-equiv-bad

2 Results
=========

Both proofs passed with exit 0, and the wrong reference failed with exit 1.
The figures are listed below. The times are those of the proof alone.

===========================  ==============  ==========  ============  ==========  ======
Proof                        Compare points  Outputs     Box pins      State bits  Time
                                                                       (ref, net)
===========================  ==============  ==========  ============  ==========  ======
tmu_pipe                     1,275           45          1,128         2,486 and   7 s
                                                                       2,416
pegasus_tmu                  1,947           275         1,672         836 and     1 s
                                                                       836
pegasus_tmu, bad reference   1,947           275         1,672         836 and     4 s
                                                                       836
===========================  ==============  ==========  ============  ==========  ======

The pipe's other 102 compare points are register inputs. Synthesis gave
18,740 cells (2,382 registers) for the pipe and 4,337 cells (836
registers) for the top with its boxes. ``make fold-equiv`` took 12 s from
an empty ``fold`` folder, and ``make fold-equiv-bad`` 4 s. The targets
printed the lines below.

.. code-block:: text

   fold-equiv-tmu_pipe: equivalent, 1275 compare points (45 outputs, 1128 box pins),
       state bits 2486 in the reference and 2416 in the netlist, 0 differences, 7 s
   fold-equiv-pegasus_tmu: equivalent, 1947 compare points (275 outputs, 1672 box pins),
       state bits 836 in the reference and 836 in the netlist, 0 differences, 1 s
   fold-equiv-bad: not-equivalent, 1947 compare points (275 outputs, 1672 box pins),
       state bits 836 in the reference and 836 in the netlist, 1 differences,
       first at ahb_hrdata[2] in frame 30, 4 s
   fold-equiv-bad: the wrong reference failed with exit 1, as it must

3 Flat Top
==========

The top was first proved flat, with only the pipes boxed, as
the top's equivalence target in tools/ does. The equivalence checker gave no answer: its search
for a relation between the registers used up its share of the budget and
found none. Among the open points were the unreset payload registers of
span input (``entry_data``), span setup (``numerator_sx``) and the merge
(``head_mask``), none of which the fold changed. R07 had ended the same way
after 1,076 s. The attempts are listed below.

=========================================  ===========================  =====================
Form                                       Result                       Time
=========================================  ===========================  =====================
flat, pipes boxed                          no answer (exit 2)           1,335 s
flat, unreset registers free to take any   no answer (exit 2)           1,322 s
value when the resets end
flat, registers paired one to one          no answer (exit 2), the      16 s
                                           reference names registers
                                           by number
four unchanged modules boxed as well       equal (exit 0)               1 s
=========================================  ===========================  =====================

4 Bad Cases
===========

``make fold-equiv-bad`` applies ``tests/cases/fold_control_bit2_set.patch``
to a copy of the reference, so that a read of CONTROL returns one in bit 2.
The checker showed the difference at ``ahb_hrdata[2]``, 30 frames after the
resets. The target passes only on exit 1 with a report, so a proof that
passes, ends with no answer or cannot run fails it.

The reference step was also seen to fail on a commit missing from the clone
and on a patch applied twice, and the text check on a copy of the reference
with one line added to ``tmu_merge.sv``.

5 Unchecked
===========

The mode shift is not proved, because ``scan_en`` and ``test_mode`` are
held low. The scan path is covered by the scan shift simulation. With the
control rule off, glitches and crossings are left to the crossings check.
The four boxed modules are compared by their text, not by proof. Only RTL
is compared here: the layouts of release 2.0 are held to this RTL by the
flow's own equivalence and by sign-off.
