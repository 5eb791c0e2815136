Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and needs 26 and 14 of them caught.

The first slice run caught 24 of 30. The survivors sat in the heap's rank
compare (equality bits of ties), its held write pulse, a leaf's refill
priority and the tree's stream selection. The bench gained heap cases that
reach them at the ports: ties of magnitude, near misses at the heap root,
entries that meet a risen root at the head of the heap's queue, neighbouring
indices that first differ at every bit, every K from 2 to 16 and twelve more
up to 254, and a 15-step job that reads STATUS in each step.

============  ======  ============  ==============  =========
Run           Level   All           Control         Verdict
============  ======  ============  ==============  =========
mutants-1     slice   24 of 30      16 of 20        fail
mutants-2     slice   27 of 30      16 of 20        pass
mutants-3     top     25 of 30      16 of 20        open
mutants-4     top     25 of 30      16 of 20        open
mutants-5     top     26 of 30      16 of 20        pass
============  ======  ============  ==============  =========

The top's run holds ``test_mode`` at 0 for the functional comparison, as the
configuration's inserted-logic entry states, which sets aside one mutant at a
clock gate's test pin. Five survivors remain, and no port shows them in a
short run: a tie compare that index order never reaches, a lost reset that
every command clears first, the slice clock enable and the clamp enable while
the slices are held in reset, a BIST mismatch stuck at 0 (no fault can be
injected at the ports), and a one-cycle shift of a leaf's refill count. They
stand in the pending list. The bench also checks the BIST duration (2,560 to
2,620 cycles), which did not catch the BIST address mutant, because the
other slices' BIST sets the duration.

Run mutants-4 added two reset cases: a core reset alone during the return,
with the slices then held off for 300 cycles, and a core reset 1,200 cycles
into a BIST. Each fails on a bad copy of the RTL that the earlier bench
passed (a tile output not gated by the reset, and ``bist_busy`` left out of
the core reset), but neither reaches a survivor.

Run mutants-5 added the run ``memory_fault``. The SRAM models of the
testbench read ``+sram_fault=PATTERN:WORD:BIT:VALUE``, each model matching
its own instance name, and hold that read bit at the value until
``+sram_fault_end_ns``. The run injects one stuck-at bit into run store A of
slice 0, a level-7 heap SRAM of slice 1, a level-4 heap SRAM of slice 2, run
store B of slice 3 and peer-list SRAM 1, requires BIST_FAIL0 = 0x80480001
and BIST_FAIL1 = 0x200, and then a clean BIST and a full job after the
faults end. It catches the BIST mismatch mutant, and fails on a copy of the
RTL with run store B's mismatch tied to 0. The top then catches 26 of 30.

The four survivors over all modules cannot show at a port. A tie compare in
slice 1's heap needs an arriving entry of lower index than a held one, and
within a command entries reach the heap in rising index order. A one-cycle
shift of slice 2 leaf 3's sort group count makes the root wait one cycle
(1,671 against 1,670 cycles), and no step time is specified that closely.
The slice clock enable and the clamp enable act only while the slices are
held in reset and clamped, and the slices are reset again for 16 cycles
before the clamps open. In the control draw, one survivor adds queue entries
that the head drops again, one is a redundant term (``stage_active[5]``
implies ``held_pulse[4]``), one is cleared by the heap clear before every
use, and one skips 32 BIST addresses in the descending passes, which only a
coupling-fault model of the memory would show.

Slice survivors in runs signoff-slice-4 to -6
---------------------------------------------

The sign-off's mutant check passed on the slice in each of these runs and
names three survivors of its draw over all modules:

- ``rtl/slice/fp32_add.sv:52``, bit 2 of the constant in
  ``a_minus_b > 8'd26`` inverted (26 becomes 30). For exponent differences
  of 27 to 30 the shift is then 27 to 30 instead of 26, which leaves the
  26-bit aligned mantissa at zero either way, but the sticky term
  (trailing zeros below shift - 2) changes where the smaller operand is zero:
  24 trailing zeros stand below 25 to 28, not below 24. A sum of +0 and a
  value with a biased exponent of 27 to 30 would show it, if the sticky bit
  then changes the rounding. No such case is in the bench yet.
- ``rtl/slice/topk_heap.sv:244``, ``held_pulse[level] <= 1'b0`` stuck at 0.
- ``rtl/slice/rank_compare.sv:26``, an equality bit of the head compare
  stuck at 0 (ties of magnitude, as in the earlier runs).

None of the three was given a better test in this session; they stay listed
here as misses of the bench.
