# Spare-gate patch for release 2.2, on release 2.1's netlist
#
# refused = !is_staged & !(word 1) & !(word 2 & !hwrite) is folded into the error term ahead of the
# response registers: the nand2 that gives !(take & error) to hreadyout and hresp takes
# error | refused in place of error. The word is haddr[11:2].

# Release 2.1's own decodes that the patch reads, each with the function it must have.
# eco/decode_nets.py checks them against the routed netlist before the patch is made.
set eco_nets {
    _006464_ word_9_7_nonzero
    _024626_ word_6_4_nonzero
    _006461_ word_3_2_zero
    _006690_ word_1_0_is_1
    net7513  word_1_0_is_2
    _006106_ not_hwrite
    _042564_ not_staged
}

# kind, output net, input pins and their nets
# _054567_ is the error term (bad form, or a staged write while a commit is pending). Only the
# equivalence proof covers it, since its inputs reach registers.
set eco_gates {
    {nor2_1  eco_word_below_16     A _006464_ B _024626_}
    {nand2_1 eco_word_above_3      A eco_word_below_16 B _006461_}
    {a21oi_1 eco_not_commit_status A1 net7513 A2 _006106_ B1 _006690_}
    {o21ai_1 eco_accepted          A1 eco_word_above_3 A2 eco_not_commit_status B1 _042564_}
    {inv_1   eco_no_error          A _054567_}
    {nand2_1 eco_error             A eco_no_error B eco_accepted}
}

# load pins that move to a patch net
set eco_cuts {
    {_140641_ A eco_error}
}
