==========================================================
ulc_part and ulc_top: Early Sign-off
==========================================================

1 Partition
===========

``make early-part`` runs ``signoff run signoff/ulc_part.toml --early`` on the
placed database ``build/ulc_part/3_place.odb``. Its first run failed ``sdc``,
because the configuration gave the ports no budget, driver or load, and the
clock port had no driving cell::

    fail input_delay/func: bist_start, cfg_noise[0], ... no [[timing.port]] gives input_ns
    fail driver/func: ... clk: no set_driving_cell for both edges, min and max

The partition's port budgets (section 3) were added as ``[[timing.port]]``
entries for the modes func and shift, and the SDC now sets the driving cell
on every input, the clock included. The second run passed every check that an
early run holds::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL ulc_part (not signed off): 5 passed

2 Top
=====

``make early-top`` runs the same on ``build/ulc_top/1_synth.v`` until the top
is placed. Its first run stopped on the netlist: the hardened partition was
written with its parameter (``ulc_part #(.TRK_MULTS(...))``), which OpenSTA
can't read (``STA-0171 syntax error``). Synthesis now removes the parameters
of black-box instances. The next run failed ``sdc`` for want of drivers, loads
and the scan ports' budgets, which were added to ``signoff/ulc_top.toml`` as
the values that the top's SDC sets. The run then gave::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  16 of 16 items passed
          note: there is no Liberty yet for ulc_part (build/ulc_part/ulc_part_ss.lib), ...
    PASS  sdc          32 of 32 items passed
    SIGNOFF PARTIAL ulc_top (not signed off): 4 passed

Paths into and out of the partitions are not judged until the partition's
timing views exist.

3 Partition Port Budgets
========================

Every partition input and output is registered at the partition edge, and the
top drives and captures them with registers in the band under the partition.
The budgets are given below, counted from the mean clock arrival at the
partition's registers.

========  ====================  ===============  ================
Mode      Period                Outside (max)    Outside (min)
========  ====================  ===============  ================
func      1,250 ps              750 ps (60%)     0 ps
shift     10,000 ps             6,000 ps (60%)   0 ps
========  ====================  ===============  ================

The partition keeps 1,250 - 750 - 25 = 475 ps for a pin-to-register or
register-to-pin path. At run part-3 the worst input path had 290 ps of slack
and the worst output path 275 ps.
