# ----------------------------------------------------------------------------
# bad_kind.eco  Change that asks for more maj spares than the base holds
# ----------------------------------------------------------------------------

# The base holds one maj spare a cluster, 62 in all, and this change asks
# for 100: the stage must stop on the count before it edits anything. Each
# line is valid on its own. The chain passes the data input of rdata_reg[5]
# through majority gates whose other inputs are tied to 0 and 1, so each
# passes its first input unchanged.
cell vote_00 maj A=u_regs.rdata_reg[5]$_DFFE_PP_/D B=0 C=1 Y=vote_00
cell vote_01 maj A=vote_00 B=0 C=1 Y=vote_01
cell vote_02 maj A=vote_01 B=0 C=1 Y=vote_02
cell vote_03 maj A=vote_02 B=0 C=1 Y=vote_03
cell vote_04 maj A=vote_03 B=0 C=1 Y=vote_04
cell vote_05 maj A=vote_04 B=0 C=1 Y=vote_05
cell vote_06 maj A=vote_05 B=0 C=1 Y=vote_06
cell vote_07 maj A=vote_06 B=0 C=1 Y=vote_07
cell vote_08 maj A=vote_07 B=0 C=1 Y=vote_08
cell vote_09 maj A=vote_08 B=0 C=1 Y=vote_09
cell vote_10 maj A=vote_09 B=0 C=1 Y=vote_10
cell vote_11 maj A=vote_10 B=0 C=1 Y=vote_11
cell vote_12 maj A=vote_11 B=0 C=1 Y=vote_12
cell vote_13 maj A=vote_12 B=0 C=1 Y=vote_13
cell vote_14 maj A=vote_13 B=0 C=1 Y=vote_14
cell vote_15 maj A=vote_14 B=0 C=1 Y=vote_15
cell vote_16 maj A=vote_15 B=0 C=1 Y=vote_16
cell vote_17 maj A=vote_16 B=0 C=1 Y=vote_17
cell vote_18 maj A=vote_17 B=0 C=1 Y=vote_18
cell vote_19 maj A=vote_18 B=0 C=1 Y=vote_19
cell vote_20 maj A=vote_19 B=0 C=1 Y=vote_20
cell vote_21 maj A=vote_20 B=0 C=1 Y=vote_21
cell vote_22 maj A=vote_21 B=0 C=1 Y=vote_22
cell vote_23 maj A=vote_22 B=0 C=1 Y=vote_23
cell vote_24 maj A=vote_23 B=0 C=1 Y=vote_24
cell vote_25 maj A=vote_24 B=0 C=1 Y=vote_25
cell vote_26 maj A=vote_25 B=0 C=1 Y=vote_26
cell vote_27 maj A=vote_26 B=0 C=1 Y=vote_27
cell vote_28 maj A=vote_27 B=0 C=1 Y=vote_28
cell vote_29 maj A=vote_28 B=0 C=1 Y=vote_29
cell vote_30 maj A=vote_29 B=0 C=1 Y=vote_30
cell vote_31 maj A=vote_30 B=0 C=1 Y=vote_31
cell vote_32 maj A=vote_31 B=0 C=1 Y=vote_32
cell vote_33 maj A=vote_32 B=0 C=1 Y=vote_33
cell vote_34 maj A=vote_33 B=0 C=1 Y=vote_34
cell vote_35 maj A=vote_34 B=0 C=1 Y=vote_35
cell vote_36 maj A=vote_35 B=0 C=1 Y=vote_36
cell vote_37 maj A=vote_36 B=0 C=1 Y=vote_37
cell vote_38 maj A=vote_37 B=0 C=1 Y=vote_38
cell vote_39 maj A=vote_38 B=0 C=1 Y=vote_39
cell vote_40 maj A=vote_39 B=0 C=1 Y=vote_40
cell vote_41 maj A=vote_40 B=0 C=1 Y=vote_41
cell vote_42 maj A=vote_41 B=0 C=1 Y=vote_42
cell vote_43 maj A=vote_42 B=0 C=1 Y=vote_43
cell vote_44 maj A=vote_43 B=0 C=1 Y=vote_44
cell vote_45 maj A=vote_44 B=0 C=1 Y=vote_45
cell vote_46 maj A=vote_45 B=0 C=1 Y=vote_46
cell vote_47 maj A=vote_46 B=0 C=1 Y=vote_47
cell vote_48 maj A=vote_47 B=0 C=1 Y=vote_48
cell vote_49 maj A=vote_48 B=0 C=1 Y=vote_49
cell vote_50 maj A=vote_49 B=0 C=1 Y=vote_50
cell vote_51 maj A=vote_50 B=0 C=1 Y=vote_51
cell vote_52 maj A=vote_51 B=0 C=1 Y=vote_52
cell vote_53 maj A=vote_52 B=0 C=1 Y=vote_53
cell vote_54 maj A=vote_53 B=0 C=1 Y=vote_54
cell vote_55 maj A=vote_54 B=0 C=1 Y=vote_55
cell vote_56 maj A=vote_55 B=0 C=1 Y=vote_56
cell vote_57 maj A=vote_56 B=0 C=1 Y=vote_57
cell vote_58 maj A=vote_57 B=0 C=1 Y=vote_58
cell vote_59 maj A=vote_58 B=0 C=1 Y=vote_59
cell vote_60 maj A=vote_59 B=0 C=1 Y=vote_60
cell vote_61 maj A=vote_60 B=0 C=1 Y=vote_61
cell vote_62 maj A=vote_61 B=0 C=1 Y=vote_62
cell vote_63 maj A=vote_62 B=0 C=1 Y=vote_63
cell vote_64 maj A=vote_63 B=0 C=1 Y=vote_64
cell vote_65 maj A=vote_64 B=0 C=1 Y=vote_65
cell vote_66 maj A=vote_65 B=0 C=1 Y=vote_66
cell vote_67 maj A=vote_66 B=0 C=1 Y=vote_67
cell vote_68 maj A=vote_67 B=0 C=1 Y=vote_68
cell vote_69 maj A=vote_68 B=0 C=1 Y=vote_69
cell vote_70 maj A=vote_69 B=0 C=1 Y=vote_70
cell vote_71 maj A=vote_70 B=0 C=1 Y=vote_71
cell vote_72 maj A=vote_71 B=0 C=1 Y=vote_72
cell vote_73 maj A=vote_72 B=0 C=1 Y=vote_73
cell vote_74 maj A=vote_73 B=0 C=1 Y=vote_74
cell vote_75 maj A=vote_74 B=0 C=1 Y=vote_75
cell vote_76 maj A=vote_75 B=0 C=1 Y=vote_76
cell vote_77 maj A=vote_76 B=0 C=1 Y=vote_77
cell vote_78 maj A=vote_77 B=0 C=1 Y=vote_78
cell vote_79 maj A=vote_78 B=0 C=1 Y=vote_79
cell vote_80 maj A=vote_79 B=0 C=1 Y=vote_80
cell vote_81 maj A=vote_80 B=0 C=1 Y=vote_81
cell vote_82 maj A=vote_81 B=0 C=1 Y=vote_82
cell vote_83 maj A=vote_82 B=0 C=1 Y=vote_83
cell vote_84 maj A=vote_83 B=0 C=1 Y=vote_84
cell vote_85 maj A=vote_84 B=0 C=1 Y=vote_85
cell vote_86 maj A=vote_85 B=0 C=1 Y=vote_86
cell vote_87 maj A=vote_86 B=0 C=1 Y=vote_87
cell vote_88 maj A=vote_87 B=0 C=1 Y=vote_88
cell vote_89 maj A=vote_88 B=0 C=1 Y=vote_89
cell vote_90 maj A=vote_89 B=0 C=1 Y=vote_90
cell vote_91 maj A=vote_90 B=0 C=1 Y=vote_91
cell vote_92 maj A=vote_91 B=0 C=1 Y=vote_92
cell vote_93 maj A=vote_92 B=0 C=1 Y=vote_93
cell vote_94 maj A=vote_93 B=0 C=1 Y=vote_94
cell vote_95 maj A=vote_94 B=0 C=1 Y=vote_95
cell vote_96 maj A=vote_95 B=0 C=1 Y=vote_96
cell vote_97 maj A=vote_96 B=0 C=1 Y=vote_97
cell vote_98 maj A=vote_97 B=0 C=1 Y=vote_98
cell vote_99 maj A=vote_98 B=0 C=1 Y=vote_99
move u_regs.rdata_reg[5]$_DFFE_PP_/D vote_99
