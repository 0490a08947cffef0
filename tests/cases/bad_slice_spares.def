# ------------------------------------------------------------------------------
# bad_slice_spares.def
# Small placed block with faults the spare check must find
# ------------------------------------------------------------------------------
# Faults: spares are about 1% of cell area, the east cells lie over 40 um from the
# only clusters, spare_1_0 is clocked by an undriven net, and its SI comes from a
# tie cell while its QN drives nothing. spare_0_0 is clocked and stitched correctly.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tps_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 1112 BY 1 STEP 54 0 ;
COMPONENTS 165 ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - spare_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 540 ) N ;
    - chain_last SDFHx1_ASAP7_75t_R + PLACED ( 4968 540 ) N ;
    - spare_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 1620 ) N ;
    - spare_1_1 TIELOx1_ASAP7_75t_R + PLACED ( 4482 1620 ) N ;
    - load_0 BUFx24_ASAP7_75t_R + PLACED ( 3024 2700 ) N ;
    - load_1 BUFx24_ASAP7_75t_R + PLACED ( 6426 2700 ) N ;
    - load_2 BUFx24_ASAP7_75t_R + PLACED ( 9828 2700 ) N ;
    - load_3 BUFx24_ASAP7_75t_R + PLACED ( 13230 2700 ) N ;
    - load_4 BUFx24_ASAP7_75t_R + PLACED ( 16632 2700 ) N ;
    - load_5 BUFx24_ASAP7_75t_R + PLACED ( 20034 2700 ) N ;
    - load_6 BUFx24_ASAP7_75t_R + PLACED ( 23436 2700 ) N ;
    - load_7 BUFx24_ASAP7_75t_R + PLACED ( 26838 2700 ) N ;
    - load_8 BUFx24_ASAP7_75t_R + PLACED ( 30240 2700 ) N ;
    - load_9 BUFx24_ASAP7_75t_R + PLACED ( 33642 2700 ) N ;
    - load_10 BUFx24_ASAP7_75t_R + PLACED ( 37044 2700 ) N ;
    - load_11 BUFx24_ASAP7_75t_R + PLACED ( 40446 2700 ) N ;
    - load_12 BUFx24_ASAP7_75t_R + PLACED ( 43848 2700 ) N ;
    - load_13 BUFx24_ASAP7_75t_R + PLACED ( 47250 2700 ) N ;
    - load_14 BUFx24_ASAP7_75t_R + PLACED ( 50652 2700 ) N ;
    - load_15 BUFx24_ASAP7_75t_R + PLACED ( 54054 2700 ) N ;
    - load_16 BUFx24_ASAP7_75t_R + PLACED ( 3024 3510 ) FS ;
    - load_17 BUFx24_ASAP7_75t_R + PLACED ( 6426 3510 ) FS ;
    - load_18 BUFx24_ASAP7_75t_R + PLACED ( 9828 3510 ) FS ;
    - load_19 BUFx24_ASAP7_75t_R + PLACED ( 13230 3510 ) FS ;
    - load_20 BUFx24_ASAP7_75t_R + PLACED ( 16632 3510 ) FS ;
    - load_21 BUFx24_ASAP7_75t_R + PLACED ( 20034 3510 ) FS ;
    - load_22 BUFx24_ASAP7_75t_R + PLACED ( 23436 3510 ) FS ;
    - load_23 BUFx24_ASAP7_75t_R + PLACED ( 26838 3510 ) FS ;
    - load_24 BUFx24_ASAP7_75t_R + PLACED ( 30240 3510 ) FS ;
    - load_25 BUFx24_ASAP7_75t_R + PLACED ( 33642 3510 ) FS ;
    - load_26 BUFx24_ASAP7_75t_R + PLACED ( 37044 3510 ) FS ;
    - load_27 BUFx24_ASAP7_75t_R + PLACED ( 40446 3510 ) FS ;
    - load_28 BUFx24_ASAP7_75t_R + PLACED ( 43848 3510 ) FS ;
    - load_29 BUFx24_ASAP7_75t_R + PLACED ( 47250 3510 ) FS ;
    - load_30 BUFx24_ASAP7_75t_R + PLACED ( 50652 3510 ) FS ;
    - load_31 BUFx24_ASAP7_75t_R + PLACED ( 54054 3510 ) FS ;
    - load_32 BUFx24_ASAP7_75t_R + PLACED ( 3024 4320 ) N ;
    - load_33 BUFx24_ASAP7_75t_R + PLACED ( 6426 4320 ) N ;
    - load_34 BUFx24_ASAP7_75t_R + PLACED ( 9828 4320 ) N ;
    - load_35 BUFx24_ASAP7_75t_R + PLACED ( 13230 4320 ) N ;
    - load_36 BUFx24_ASAP7_75t_R + PLACED ( 16632 4320 ) N ;
    - load_37 BUFx24_ASAP7_75t_R + PLACED ( 20034 4320 ) N ;
    - load_38 BUFx24_ASAP7_75t_R + PLACED ( 23436 4320 ) N ;
    - load_39 BUFx24_ASAP7_75t_R + PLACED ( 26838 4320 ) N ;
    - load_40 BUFx24_ASAP7_75t_R + PLACED ( 30240 4320 ) N ;
    - load_41 BUFx24_ASAP7_75t_R + PLACED ( 33642 4320 ) N ;
    - load_42 BUFx24_ASAP7_75t_R + PLACED ( 37044 4320 ) N ;
    - load_43 BUFx24_ASAP7_75t_R + PLACED ( 40446 4320 ) N ;
    - load_44 BUFx24_ASAP7_75t_R + PLACED ( 43848 4320 ) N ;
    - load_45 BUFx24_ASAP7_75t_R + PLACED ( 47250 4320 ) N ;
    - load_46 BUFx24_ASAP7_75t_R + PLACED ( 50652 4320 ) N ;
    - load_47 BUFx24_ASAP7_75t_R + PLACED ( 54054 4320 ) N ;
    - load_48 BUFx24_ASAP7_75t_R + PLACED ( 3024 5130 ) FS ;
    - load_49 BUFx24_ASAP7_75t_R + PLACED ( 6426 5130 ) FS ;
    - load_50 BUFx24_ASAP7_75t_R + PLACED ( 9828 5130 ) FS ;
    - load_51 BUFx24_ASAP7_75t_R + PLACED ( 13230 5130 ) FS ;
    - load_52 BUFx24_ASAP7_75t_R + PLACED ( 16632 5130 ) FS ;
    - load_53 BUFx24_ASAP7_75t_R + PLACED ( 20034 5130 ) FS ;
    - load_54 BUFx24_ASAP7_75t_R + PLACED ( 23436 5130 ) FS ;
    - load_55 BUFx24_ASAP7_75t_R + PLACED ( 26838 5130 ) FS ;
    - load_56 BUFx24_ASAP7_75t_R + PLACED ( 30240 5130 ) FS ;
    - load_57 BUFx24_ASAP7_75t_R + PLACED ( 33642 5130 ) FS ;
    - load_58 BUFx24_ASAP7_75t_R + PLACED ( 37044 5130 ) FS ;
    - load_59 BUFx24_ASAP7_75t_R + PLACED ( 40446 5130 ) FS ;
    - load_60 BUFx24_ASAP7_75t_R + PLACED ( 43848 5130 ) FS ;
    - load_61 BUFx24_ASAP7_75t_R + PLACED ( 47250 5130 ) FS ;
    - load_62 BUFx24_ASAP7_75t_R + PLACED ( 50652 5130 ) FS ;
    - load_63 BUFx24_ASAP7_75t_R + PLACED ( 54054 5130 ) FS ;
    - load_64 BUFx24_ASAP7_75t_R + PLACED ( 3024 5940 ) N ;
    - load_65 BUFx24_ASAP7_75t_R + PLACED ( 6426 5940 ) N ;
    - load_66 BUFx24_ASAP7_75t_R + PLACED ( 9828 5940 ) N ;
    - load_67 BUFx24_ASAP7_75t_R + PLACED ( 13230 5940 ) N ;
    - load_68 BUFx24_ASAP7_75t_R + PLACED ( 16632 5940 ) N ;
    - load_69 BUFx24_ASAP7_75t_R + PLACED ( 20034 5940 ) N ;
    - load_70 BUFx24_ASAP7_75t_R + PLACED ( 23436 5940 ) N ;
    - load_71 BUFx24_ASAP7_75t_R + PLACED ( 26838 5940 ) N ;
    - load_72 BUFx24_ASAP7_75t_R + PLACED ( 30240 5940 ) N ;
    - load_73 BUFx24_ASAP7_75t_R + PLACED ( 33642 5940 ) N ;
    - load_74 BUFx24_ASAP7_75t_R + PLACED ( 37044 5940 ) N ;
    - load_75 BUFx24_ASAP7_75t_R + PLACED ( 40446 5940 ) N ;
    - load_76 BUFx24_ASAP7_75t_R + PLACED ( 43848 5940 ) N ;
    - load_77 BUFx24_ASAP7_75t_R + PLACED ( 47250 5940 ) N ;
    - load_78 BUFx24_ASAP7_75t_R + PLACED ( 50652 5940 ) N ;
    - load_79 BUFx24_ASAP7_75t_R + PLACED ( 54054 5940 ) N ;
    - load_80 BUFx24_ASAP7_75t_R + PLACED ( 3024 6750 ) FS ;
    - load_81 BUFx24_ASAP7_75t_R + PLACED ( 6426 6750 ) FS ;
    - load_82 BUFx24_ASAP7_75t_R + PLACED ( 9828 6750 ) FS ;
    - load_83 BUFx24_ASAP7_75t_R + PLACED ( 13230 6750 ) FS ;
    - load_84 BUFx24_ASAP7_75t_R + PLACED ( 16632 6750 ) FS ;
    - load_85 BUFx24_ASAP7_75t_R + PLACED ( 20034 6750 ) FS ;
    - load_86 BUFx24_ASAP7_75t_R + PLACED ( 23436 6750 ) FS ;
    - load_87 BUFx24_ASAP7_75t_R + PLACED ( 26838 6750 ) FS ;
    - load_88 BUFx24_ASAP7_75t_R + PLACED ( 30240 6750 ) FS ;
    - load_89 BUFx24_ASAP7_75t_R + PLACED ( 33642 6750 ) FS ;
    - load_90 BUFx24_ASAP7_75t_R + PLACED ( 37044 6750 ) FS ;
    - load_91 BUFx24_ASAP7_75t_R + PLACED ( 40446 6750 ) FS ;
    - load_92 BUFx24_ASAP7_75t_R + PLACED ( 43848 6750 ) FS ;
    - load_93 BUFx24_ASAP7_75t_R + PLACED ( 47250 6750 ) FS ;
    - load_94 BUFx24_ASAP7_75t_R + PLACED ( 50652 6750 ) FS ;
    - load_95 BUFx24_ASAP7_75t_R + PLACED ( 54054 6750 ) FS ;
    - load_96 BUFx24_ASAP7_75t_R + PLACED ( 3024 7560 ) N ;
    - load_97 BUFx24_ASAP7_75t_R + PLACED ( 6426 7560 ) N ;
    - load_98 BUFx24_ASAP7_75t_R + PLACED ( 9828 7560 ) N ;
    - load_99 BUFx24_ASAP7_75t_R + PLACED ( 13230 7560 ) N ;
    - load_100 BUFx24_ASAP7_75t_R + PLACED ( 16632 7560 ) N ;
    - load_101 BUFx24_ASAP7_75t_R + PLACED ( 20034 7560 ) N ;
    - load_102 BUFx24_ASAP7_75t_R + PLACED ( 23436 7560 ) N ;
    - load_103 BUFx24_ASAP7_75t_R + PLACED ( 26838 7560 ) N ;
    - load_104 BUFx24_ASAP7_75t_R + PLACED ( 30240 7560 ) N ;
    - load_105 BUFx24_ASAP7_75t_R + PLACED ( 33642 7560 ) N ;
    - load_106 BUFx24_ASAP7_75t_R + PLACED ( 37044 7560 ) N ;
    - load_107 BUFx24_ASAP7_75t_R + PLACED ( 40446 7560 ) N ;
    - load_108 BUFx24_ASAP7_75t_R + PLACED ( 43848 7560 ) N ;
    - load_109 BUFx24_ASAP7_75t_R + PLACED ( 47250 7560 ) N ;
    - load_110 BUFx24_ASAP7_75t_R + PLACED ( 50652 7560 ) N ;
    - load_111 BUFx24_ASAP7_75t_R + PLACED ( 54054 7560 ) N ;
    - load_112 BUFx24_ASAP7_75t_R + PLACED ( 3024 8370 ) FS ;
    - load_113 BUFx24_ASAP7_75t_R + PLACED ( 6426 8370 ) FS ;
    - load_114 BUFx24_ASAP7_75t_R + PLACED ( 9828 8370 ) FS ;
    - load_115 BUFx24_ASAP7_75t_R + PLACED ( 13230 8370 ) FS ;
    - load_116 BUFx24_ASAP7_75t_R + PLACED ( 16632 8370 ) FS ;
    - load_117 BUFx24_ASAP7_75t_R + PLACED ( 20034 8370 ) FS ;
    - load_118 BUFx24_ASAP7_75t_R + PLACED ( 23436 8370 ) FS ;
    - load_119 BUFx24_ASAP7_75t_R + PLACED ( 26838 8370 ) FS ;
    - load_120 BUFx24_ASAP7_75t_R + PLACED ( 30240 8370 ) FS ;
    - load_121 BUFx24_ASAP7_75t_R + PLACED ( 33642 8370 ) FS ;
    - load_122 BUFx24_ASAP7_75t_R + PLACED ( 37044 8370 ) FS ;
    - load_123 BUFx24_ASAP7_75t_R + PLACED ( 40446 8370 ) FS ;
    - load_124 BUFx24_ASAP7_75t_R + PLACED ( 43848 8370 ) FS ;
    - load_125 BUFx24_ASAP7_75t_R + PLACED ( 47250 8370 ) FS ;
    - load_126 BUFx24_ASAP7_75t_R + PLACED ( 50652 8370 ) FS ;
    - load_127 BUFx24_ASAP7_75t_R + PLACED ( 54054 8370 ) FS ;
    - load_128 BUFx24_ASAP7_75t_R + PLACED ( 3024 9180 ) N ;
    - load_129 BUFx24_ASAP7_75t_R + PLACED ( 6426 9180 ) N ;
    - load_130 BUFx24_ASAP7_75t_R + PLACED ( 9828 9180 ) N ;
    - load_131 BUFx24_ASAP7_75t_R + PLACED ( 13230 9180 ) N ;
    - load_132 BUFx24_ASAP7_75t_R + PLACED ( 16632 9180 ) N ;
    - load_133 BUFx24_ASAP7_75t_R + PLACED ( 20034 9180 ) N ;
    - load_134 BUFx24_ASAP7_75t_R + PLACED ( 23436 9180 ) N ;
    - load_135 BUFx24_ASAP7_75t_R + PLACED ( 26838 9180 ) N ;
    - load_136 BUFx24_ASAP7_75t_R + PLACED ( 30240 9180 ) N ;
    - load_137 BUFx24_ASAP7_75t_R + PLACED ( 33642 9180 ) N ;
    - load_138 BUFx24_ASAP7_75t_R + PLACED ( 37044 9180 ) N ;
    - load_139 BUFx24_ASAP7_75t_R + PLACED ( 40446 9180 ) N ;
    - load_140 BUFx24_ASAP7_75t_R + PLACED ( 43848 9180 ) N ;
    - load_141 BUFx24_ASAP7_75t_R + PLACED ( 47250 9180 ) N ;
    - load_142 BUFx24_ASAP7_75t_R + PLACED ( 50652 9180 ) N ;
    - load_143 BUFx24_ASAP7_75t_R + PLACED ( 54054 9180 ) N ;
    - load_144 BUFx24_ASAP7_75t_R + PLACED ( 3024 9990 ) FS ;
    - load_145 BUFx24_ASAP7_75t_R + PLACED ( 6426 9990 ) FS ;
    - load_146 BUFx24_ASAP7_75t_R + PLACED ( 9828 9990 ) FS ;
    - load_147 BUFx24_ASAP7_75t_R + PLACED ( 13230 9990 ) FS ;
    - load_148 BUFx24_ASAP7_75t_R + PLACED ( 16632 9990 ) FS ;
    - load_149 BUFx24_ASAP7_75t_R + PLACED ( 20034 9990 ) FS ;
    - load_150 BUFx24_ASAP7_75t_R + PLACED ( 23436 9990 ) FS ;
    - load_151 BUFx24_ASAP7_75t_R + PLACED ( 26838 9990 ) FS ;
    - load_152 BUFx24_ASAP7_75t_R + PLACED ( 30240 9990 ) FS ;
    - load_153 BUFx24_ASAP7_75t_R + PLACED ( 33642 9990 ) FS ;
    - load_154 BUFx24_ASAP7_75t_R + PLACED ( 37044 9990 ) FS ;
    - load_155 BUFx24_ASAP7_75t_R + PLACED ( 40446 9990 ) FS ;
    - load_156 BUFx24_ASAP7_75t_R + PLACED ( 43848 9990 ) FS ;
    - load_157 BUFx24_ASAP7_75t_R + PLACED ( 47250 9990 ) FS ;
    - load_158 BUFx24_ASAP7_75t_R + PLACED ( 50652 9990 ) FS ;
    - load_159 BUFx24_ASAP7_75t_R + PLACED ( 54054 9990 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -384 ) ( 12 0 )
        + PLACED ( 30024 10800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -384 ) ( 12 0 )
        + PLACED ( 31032 10800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -384 ) ( 12 0 )
        + PLACED ( 32040 10800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -384 ) ( 12 0 )
        + PLACED ( 33048 10800 ) N ;
END PINS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( chain_first CLK ) ( spare_0_0 CLK ) ( chain_last CLK ) ;
    - spare_clock ( spare_1_0 CLK ) ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) ( spare_0_0 SE ) ( chain_last SE ) ( spare_1_0 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) ;
    - chain_first_qn ( chain_first QN ) ( spare_0_0 SI ) ;
    - spare_0_qn ( spare_0_0 QN ) ( chain_last SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_last QN ) ;
    - spare_1_tie ( spare_1_1 L ) ( spare_1_0 SI ) ( spare_1_0 D ) ;
END NETS
END DESIGN
