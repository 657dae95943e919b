# ----------------------------------------------------------------------------
# syn_only.eco  CONTROL.SYN_ONLY on spare cells (release 1.5)
# ----------------------------------------------------------------------------

# Net names are those of the release 1.4 netlist. The register block's
# CONTROL write select is _063047_ (a CONTROL write or the core reset, as
# for AGE_EN and SAMPLE_EN), and _026234_ is held_wdata[2] with the core
# reset off, as SHIFT[2] and TIMEOUT[2] take it. _025950_ and _025945_
# decode held_word as the CONTROL word, and _026163_ is read_data[2].

# SYN_ONLY register
cell syn_hold    nor2      A=_063047_ B=eco_syn_only_n Y=eco_syn_hold
cell syn_next    ao22      A1=_063047_ A2=_026234_ B1=eco_syn_hold B2=1 Y=eco_syn_next
cell syn_only    sdfh_core D=eco_syn_next QN=eco_syn_only_n SI=u_regs.sample_count[13]$_DFF_P_/SI SE=u_regs.sample_count[13]$_DFF_P_/SE

# Scan chain, between sample_drop[13] and sample_count[13] on the same leaf
move u_regs.sample_count[13]$_DFF_P_/SI eco_syn_only_n

# CONTROL read-back, bit 2
cell read_word_n nand2     A=_025950_ B=_025945_ Y=eco_control_word_n
cell read_syn    nor2      A=eco_control_word_n B=eco_syn_only_n Y=eco_control_syn
cell read_bit    or2       A=_026163_ B=eco_control_syn Y=eco_read_data2
move _106843_/A1 eco_read_data2

# SYN flag from the hash's H1 stage to the sampler bit, about 310 um away;
# the repeaters sit in the clusters along the way.
cell flag_rep0   buf       A=u_hash.h2_desc[369]$_DFF_P_/D Y=eco_syn_flag0 cluster=55
cell flag_rep1   buf       A=eco_syn_flag0 Y=eco_syn_flag1 cluster=38
cell flag_rep2   buf       A=eco_syn_flag1 Y=eco_syn_flag2 cluster=25
cell flag_rep3   buf       A=eco_syn_flag2 Y=eco_syn_flag3 cluster=10

# Sampler: h2_sample takes h1_sample & (~SYN_ONLY | SYN)
cell syn_keep    or2       A=eco_syn_only_n B=eco_syn_flag3 Y=eco_syn_keep
cell syn_gate    and2      A=u_hash.h2_sample$_DFF_P_/D B=eco_syn_keep Y=eco_h2_sample_next
move u_hash.h2_sample$_DFF_P_/D eco_h2_sample_next
