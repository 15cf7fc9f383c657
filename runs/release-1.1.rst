==========================================================
Run release-1.1: Extrinsic Weight ECO, Sign-off Run 9
==========================================================

This run built release 1.1 as a functional ECO on the final database of
run release-1.0 (``build/tdec/10_final.odb``, commit d65eec4), at eight
threads. Release 1.1 adds the extrinsic weight register at configuration
address 3 (Procyon-TDEC Interface, section 2.3). The RTL, model and
testbench changes are the patches in ``eco/``, which ``make eco1-src``
applies to a copy in ``build/tdec_eco1/src``. The ECO stages of
``flow/eco1.mk`` then work on release 1.0's database, and ``signoff run
signoff/tdec_eco1.toml --record`` (sign-off run 9, output
``build/signoff/tdec_eco1``) judges the result with the locked limits of
release 1.0, a frozen table and the ECO's own targets.

1 Synthesis of the Patch
========================

The patched copy was synthesized with release 1.0's settings
(``make eco1-synth``). Its size against release 1.0 is given in the
following table.

===================================  ============  ============  ==========
Figure                               Release 1.0   Release 1.1   Change
===================================  ============  ============  ==========
Cells                                133,733       134,454       +721
Cells without buffers                65,400        65,803        +403
Area (um2)                           1,737,136     1,743,924     +6,787
Area without buffers (um2)           1,110,323     1,115,909     +5,586
Flip-flops                           12,940        12,968        +28
===================================  ============  ============  ==========

Note that a changed design is mapped again as a whole, so most of these
differences are ABC's choices elsewhere, not the patch. The ECO copies only
the fan-in cones of the changed registers, which are given in the
following table (``eco/registers.txt``).

============================================  =====  ==========================================
Registers                                     Bits   Change
============================================  =====  ==========================================
``u_cfg_registers.channel_weight``            8      new: weight register, address 3
``u_iw_writer.desc_weight``                   16     new: code of each of the eight descriptors
``g_decoder[d].u_dec_core.u_ss.weight``       2 x 2  new: code in each soft-symbol unit's job tag
``g_decoder[d].u_dec_core.u_ss.assembly``     12 x 2 changed: bits 11:0 take the weighted values
``g_decoder[d].u_dec_core.u_ss.write_data``   12 x 2 changed: bits 11:0 of the row written
============================================  =====  ==========================================

The slow-corner paths into these registers, with ideal clocks and no
wires (``make eco1-synth-timing``), have at least 1.59 ns of slack, at
``desc_weight[8]``. The row paths into ``assembly`` and ``write_data``
have more. The first form of the patch had 0.47 ns (section 3).

The ECO's targets were set from these figures and the dry run before the
ECO ran, and stand as goals in ``signoff/tdec_eco1-base.toml``: at most
1,000 cells added (812 from the cones, the rest for clock twins, repair
buffers and diodes), at most 146 removed (the dry run's list), no cell
moved and at most 2,000 nets rerouted.
