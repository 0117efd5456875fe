VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mikulov_ssc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2352960 1568700 ) ;
ROW ROW_0 CoreSite 34080 22680 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 34080 26460 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 34080 30240 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 34080 34020 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 34080 37800 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 34080 41580 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 34080 45360 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 34080 49140 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 34080 52920 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 34080 56700 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 34080 60480 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 34080 64260 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 34080 68040 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 34080 71820 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 34080 75600 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 34080 79380 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 34080 83160 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 34080 86940 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 34080 90720 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 34080 94500 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 34080 98280 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 34080 102060 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 34080 105840 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 34080 109620 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 34080 113400 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 34080 117180 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 34080 120960 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 34080 124740 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 34080 128520 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 34080 132300 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 34080 136080 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 34080 139860 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 34080 143640 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 34080 147420 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 34080 151200 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 34080 154980 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 34080 158760 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 34080 162540 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 34080 166320 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 34080 170100 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 34080 173880 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 34080 177660 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 34080 181440 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 34080 185220 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 34080 189000 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 34080 192780 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 34080 196560 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 34080 200340 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 34080 204120 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 34080 207900 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 34080 211680 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 34080 215460 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 34080 219240 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 34080 223020 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 34080 226800 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 34080 230580 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 34080 234360 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 34080 238140 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 34080 241920 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 34080 245700 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 34080 249480 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 34080 253260 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 34080 257040 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 34080 260820 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 34080 264600 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 34080 268380 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 34080 272160 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 34080 275940 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 34080 279720 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 34080 283500 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 34080 287280 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 34080 291060 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 34080 294840 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 34080 298620 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 34080 302400 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 34080 306180 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 34080 309960 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 34080 313740 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 34080 317520 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 34080 321300 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 34080 325080 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 34080 328860 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 34080 332640 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 34080 336420 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 34080 340200 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 34080 343980 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 34080 347760 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 34080 351540 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 34080 355320 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 34080 359100 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 34080 362880 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 34080 366660 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 34080 370440 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 34080 374220 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 34080 378000 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 34080 381780 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 34080 385560 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 34080 389340 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 34080 393120 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 34080 396900 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 34080 400680 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 34080 404460 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 34080 408240 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 34080 412020 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 34080 415800 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 34080 419580 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 34080 423360 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 34080 427140 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 34080 430920 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 34080 434700 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 34080 438480 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 34080 442260 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 34080 446040 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 34080 449820 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 34080 453600 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 34080 457380 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 34080 461160 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 34080 464940 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 34080 468720 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 34080 472500 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 34080 476280 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 34080 480060 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 34080 483840 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 34080 487620 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 34080 491400 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 34080 495180 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 34080 498960 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 34080 502740 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 34080 506520 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 34080 510300 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 34080 514080 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 34080 517860 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 34080 521640 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 34080 525420 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 34080 529200 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 34080 532980 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 34080 536760 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 34080 540540 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 34080 544320 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 34080 548100 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 34080 551880 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 34080 555660 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 34080 559440 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 34080 563220 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 34080 567000 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 34080 570780 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 34080 574560 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 34080 578340 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 34080 582120 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 34080 585900 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 34080 589680 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 34080 593460 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 34080 597240 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 34080 601020 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 34080 604800 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 34080 608580 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 34080 612360 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 34080 616140 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 34080 619920 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 34080 623700 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 34080 627480 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 34080 631260 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 34080 635040 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 34080 638820 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 34080 642600 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 34080 646380 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 34080 650160 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 34080 653940 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 34080 657720 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 34080 661500 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 34080 665280 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 34080 669060 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 34080 672840 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 34080 676620 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 34080 680400 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 34080 684180 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 34080 687960 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 34080 691740 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 34080 695520 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 34080 699300 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 34080 703080 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 34080 706860 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 34080 710640 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 34080 714420 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 34080 718200 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 34080 721980 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 34080 725760 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 34080 729540 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 34080 733320 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 34080 737100 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 34080 740880 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 34080 744660 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 34080 748440 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 34080 752220 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 34080 756000 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 34080 759780 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 34080 763560 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 34080 767340 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 34080 771120 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 34080 774900 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 34080 778680 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 34080 782460 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 34080 786240 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 34080 790020 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 34080 793800 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 34080 797580 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 34080 801360 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 34080 805140 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 34080 808920 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 34080 812700 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 34080 816480 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 34080 820260 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 34080 824040 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 34080 827820 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 34080 831600 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 34080 835380 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 34080 839160 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 34080 842940 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 34080 846720 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 34080 850500 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 34080 854280 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 34080 858060 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 34080 861840 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 34080 865620 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 34080 869400 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 34080 873180 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 34080 876960 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 34080 880740 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 34080 884520 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 34080 888300 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 34080 892080 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 34080 895860 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 34080 899640 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 34080 903420 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 34080 907200 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 34080 910980 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 34080 914760 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 34080 918540 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 34080 922320 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 34080 926100 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 34080 929880 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 34080 933660 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 34080 937440 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 34080 941220 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 34080 945000 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 34080 948780 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 34080 952560 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 34080 956340 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 34080 960120 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 34080 963900 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 34080 967680 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 34080 971460 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 34080 975240 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 34080 979020 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 34080 982800 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 34080 986580 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 34080 990360 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 34080 994140 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 34080 997920 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 34080 1001700 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 34080 1005480 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 34080 1009260 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 34080 1013040 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 34080 1016820 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 34080 1020600 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 34080 1024380 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 34080 1028160 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 34080 1031940 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_268 CoreSite 34080 1035720 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_269 CoreSite 34080 1039500 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_270 CoreSite 34080 1043280 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_271 CoreSite 34080 1047060 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 34080 1050840 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 34080 1054620 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 34080 1058400 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_275 CoreSite 34080 1062180 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_276 CoreSite 34080 1065960 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_277 CoreSite 34080 1069740 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_278 CoreSite 34080 1073520 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_279 CoreSite 34080 1077300 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_280 CoreSite 34080 1081080 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_281 CoreSite 34080 1084860 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_282 CoreSite 34080 1088640 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_283 CoreSite 34080 1092420 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_284 CoreSite 34080 1096200 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_285 CoreSite 34080 1099980 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_286 CoreSite 34080 1103760 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_287 CoreSite 34080 1107540 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_288 CoreSite 34080 1111320 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_289 CoreSite 34080 1115100 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_290 CoreSite 34080 1118880 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_291 CoreSite 34080 1122660 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_292 CoreSite 34080 1126440 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_293 CoreSite 34080 1130220 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_294 CoreSite 34080 1134000 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_295 CoreSite 34080 1137780 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_296 CoreSite 34080 1141560 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_297 CoreSite 34080 1145340 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_298 CoreSite 34080 1149120 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_299 CoreSite 34080 1152900 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 34080 1156680 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_301 CoreSite 34080 1160460 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_302 CoreSite 34080 1164240 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_303 CoreSite 34080 1168020 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_304 CoreSite 34080 1171800 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_305 CoreSite 34080 1175580 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_306 CoreSite 34080 1179360 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_307 CoreSite 34080 1183140 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_308 CoreSite 34080 1186920 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_309 CoreSite 34080 1190700 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_310 CoreSite 34080 1194480 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_311 CoreSite 34080 1198260 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_312 CoreSite 34080 1202040 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_313 CoreSite 34080 1205820 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_314 CoreSite 34080 1209600 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_315 CoreSite 34080 1213380 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_316 CoreSite 34080 1217160 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_317 CoreSite 34080 1220940 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_318 CoreSite 34080 1224720 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_319 CoreSite 34080 1228500 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_320 CoreSite 34080 1232280 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_321 CoreSite 34080 1236060 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_322 CoreSite 34080 1239840 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_323 CoreSite 34080 1243620 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_324 CoreSite 34080 1247400 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_325 CoreSite 34080 1251180 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_326 CoreSite 34080 1254960 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_327 CoreSite 34080 1258740 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_328 CoreSite 34080 1262520 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_329 CoreSite 34080 1266300 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_330 CoreSite 34080 1270080 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_331 CoreSite 34080 1273860 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_332 CoreSite 34080 1277640 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_333 CoreSite 34080 1281420 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_334 CoreSite 34080 1285200 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_335 CoreSite 34080 1288980 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_336 CoreSite 34080 1292760 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_337 CoreSite 34080 1296540 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_338 CoreSite 34080 1300320 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_339 CoreSite 34080 1304100 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_340 CoreSite 34080 1307880 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_341 CoreSite 34080 1311660 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_342 CoreSite 34080 1315440 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_343 CoreSite 34080 1319220 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_344 CoreSite 34080 1323000 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_345 CoreSite 34080 1326780 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_346 CoreSite 34080 1330560 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_347 CoreSite 34080 1334340 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_348 CoreSite 34080 1338120 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_349 CoreSite 34080 1341900 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_350 CoreSite 34080 1345680 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_351 CoreSite 34080 1349460 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_352 CoreSite 34080 1353240 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_353 CoreSite 34080 1357020 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_354 CoreSite 34080 1360800 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_355 CoreSite 34080 1364580 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_356 CoreSite 34080 1368360 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_357 CoreSite 34080 1372140 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_358 CoreSite 34080 1375920 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_359 CoreSite 34080 1379700 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_360 CoreSite 34080 1383480 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_361 CoreSite 34080 1387260 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_362 CoreSite 34080 1391040 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_363 CoreSite 34080 1394820 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_364 CoreSite 34080 1398600 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_365 CoreSite 34080 1402380 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_366 CoreSite 34080 1406160 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_367 CoreSite 34080 1409940 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_368 CoreSite 34080 1413720 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_369 CoreSite 34080 1417500 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_370 CoreSite 34080 1421280 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_371 CoreSite 34080 1425060 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_372 CoreSite 34080 1428840 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_373 CoreSite 34080 1432620 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_374 CoreSite 34080 1436400 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_375 CoreSite 34080 1440180 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_376 CoreSite 34080 1443960 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_377 CoreSite 34080 1447740 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_378 CoreSite 34080 1451520 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_379 CoreSite 34080 1455300 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_380 CoreSite 34080 1459080 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_381 CoreSite 34080 1462860 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_382 CoreSite 34080 1466640 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_383 CoreSite 34080 1470420 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_384 CoreSite 34080 1474200 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_385 CoreSite 34080 1477980 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_386 CoreSite 34080 1481760 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_387 CoreSite 34080 1485540 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_388 CoreSite 34080 1489320 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_389 CoreSite 34080 1493100 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_390 CoreSite 34080 1496880 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_391 CoreSite 34080 1500660 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_392 CoreSite 34080 1504440 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_393 CoreSite 34080 1508220 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_394 CoreSite 34080 1512000 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_395 CoreSite 34080 1515780 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_396 CoreSite 34080 1519560 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_397 CoreSite 34080 1523340 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_398 CoreSite 34080 1527120 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_399 CoreSite 34080 1530900 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_400 CoreSite 34080 1534680 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_401 CoreSite 34080 1538460 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_402 CoreSite 34080 1542240 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_403 CoreSite 1616160 737100 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_404 CoreSite 1616160 740880 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_405 CoreSite 1616160 744660 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_406 CoreSite 1616160 748440 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_407 CoreSite 1616160 752220 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_408 CoreSite 1616160 756000 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_409 CoreSite 1616160 759780 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_410 CoreSite 1616160 763560 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_411 CoreSite 1616160 767340 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_412 CoreSite 1616160 771120 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_413 CoreSite 1616160 774900 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_414 CoreSite 1616160 778680 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_415 CoreSite 1616160 782460 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_416 CoreSite 1616160 786240 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_417 CoreSite 1616160 790020 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_418 CoreSite 1616160 793800 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_419 CoreSite 1616160 797580 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_420 CoreSite 1616160 801360 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_421 CoreSite 1616160 805140 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_422 CoreSite 1616160 808920 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_423 CoreSite 1616160 812700 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_424 CoreSite 1616160 816480 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_425 CoreSite 1616160 820260 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_426 CoreSite 1616160 824040 N DO 1464 BY 1 STEP 480 0 ;
ROW ROW_427 CoreSite 1616160 827820 N DO 1464 BY 1 STEP 480 0 ;
COMPONENTS 83 ;
    - clock_gate sg13g2_slgcp_1 + PLACED ( 54080 45360 ) N ;
    - chain0_flop0 sg13g2_sdfrbpq_1 + PLACED ( 54080 60480 ) N ;
    - chain0_flop1 sg13g2_sdfrbpq_1 + PLACED ( 84080 60480 ) N ;
    - scan_lockup_0_0 sg13g2_dllrq_1 + PLACED ( 104080 60480 ) N ;
    - chain0_flop2 sg13g2_sdfrbpq_1 + PLACED ( 114080 60480 ) N ;
    - scan_out_0_buf sg13g2_buf_4 + PLACED ( 54080 30240 ) N ;
    - chain1_flop0 sg13g2_sdfrbpq_1 + PLACED ( 54080 75600 ) N ;
    - chain1_flop1 sg13g2_sdfrbpq_1 + PLACED ( 84080 75600 ) N ;
    - chain1_flop2 sg13g2_sdfrbpq_1 + PLACED ( 114080 75600 ) N ;
    - scan_out_1_buf sg13g2_buf_4 + PLACED ( 54080 30240 ) N ;
    - chain2_flop0 sg13g2_sdfrbpq_1 + PLACED ( 54080 90720 ) N ;
    - chain2_flop1 sg13g2_sdfrbpq_1 + PLACED ( 84080 90720 ) N ;
    - chain2_flop2 sg13g2_sdfrbpq_1 + PLACED ( 114080 90720 ) N ;
    - scan_out_2_buf sg13g2_buf_4 + PLACED ( 54080 30240 ) N ;
    - chain3_flop0 sg13g2_sdfrbpq_1 + PLACED ( 54080 105840 ) N ;
    - chain3_flop1 sg13g2_sdfrbpq_1 + PLACED ( 84080 105840 ) N ;
    - chain3_flop2 sg13g2_sdfrbpq_1 + PLACED ( 114080 105840 ) N ;
    - scan_out_3_buf sg13g2_buf_4 + PLACED ( 54080 30240 ) N ;
    - chain4_flop0 sg13g2_sdfrbpq_1 + PLACED ( 54080 120960 ) N ;
    - chain4_flop1 sg13g2_sdfrbpq_1 + PLACED ( 84080 120960 ) N ;
    - chain4_flop2 sg13g2_sdfrbpq_1 + PLACED ( 114080 120960 ) N ;
    - scan_out_4_buf sg13g2_buf_4 + PLACED ( 54080 30240 ) N ;
    - chain5_flop0 sg13g2_sdfrbpq_1 + PLACED ( 54080 136080 ) N ;
    - chain5_flop1 sg13g2_sdfrbpq_1 + PLACED ( 84080 136080 ) N ;
    - chain5_flop2 sg13g2_sdfrbpq_1 + PLACED ( 114080 136080 ) N ;
    - scan_out_5_buf sg13g2_buf_4 + PLACED ( 54080 30240 ) N ;
    - chain6_flop0 sg13g2_sdfrbpq_1 + PLACED ( 54080 151200 ) N ;
    - chain6_flop1 sg13g2_sdfrbpq_1 + PLACED ( 84080 151200 ) N ;
    - chain6_flop2 sg13g2_sdfrbpq_1 + PLACED ( 114080 151200 ) N ;
    - scan_out_6_buf sg13g2_buf_4 + PLACED ( 54080 30240 ) N ;
    - chain7_flop0 sg13g2_sdfrbpq_1 + PLACED ( 54080 166320 ) N ;
    - u_core_reset_sync.stage1 sg13g2_sdfrbpq_1 + PLACED ( 84080 166320 ) N ;
    - u_core_reset_sync.stage2 sg13g2_sdfrbpq_1 + PLACED ( 114080 166320 ) N ;
    - scan_out_7_buf sg13g2_buf_4 + PLACED ( 54080 30240 ) N ;
    - spare_000_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 84080 98280 ) N ;
    - spare_000_slgcp_0 sg13g2_slgcp_1 + PLACED ( 84080 102060 ) N ;
    - spare_000_inv_0 sg13g2_inv_2 + PLACED ( 84080 105840 ) N ;
    - spare_000_inv_1 sg13g2_inv_2 + PLACED ( 104080 98280 ) N ;
    - spare_000_buf_0 sg13g2_buf_2 + PLACED ( 104080 102060 ) N ;
    - spare_000_nand2_0 sg13g2_nand2_1 + PLACED ( 104080 105840 ) N ;
    - spare_000_nand2_1 sg13g2_nand2_1 + PLACED ( 124080 98280 ) N ;
    - spare_000_nor2_0 sg13g2_nor2_1 + PLACED ( 124080 102060 ) N ;
    - spare_000_nor2_1 sg13g2_nor2_1 + PLACED ( 124080 105840 ) N ;
    - spare_000_a21oi_0 sg13g2_a21oi_1 + PLACED ( 144080 98280 ) N ;
    - spare_000_mux2_0 sg13g2_mux2_1 + PLACED ( 144080 102060 ) N ;
    - spare_000_tiehi_0 sg13g2_tiehi + PLACED ( 84080 94500 ) N ;
    - spare_000_tielo_0 sg13g2_tielo + PLACED ( 89080 94500 ) N ;
    - spare_000_tielo_1 sg13g2_tielo + PLACED ( 94080 94500 ) N ;
    - spare_000_tielo_2 sg13g2_tielo + PLACED ( 99080 94500 ) N ;
    - u_regs.u_revision_bit_0.u_tielo sg13g2_tielo + FIXED ( 154080 136080 ) N ;
    - u_regs.u_revision_bit_0.u_tiehi sg13g2_tiehi + FIXED ( 156000 136080 ) N ;
    - u_regs.read_revision_0 sg13g2_nand2_1 + PLACED ( 154080 139860 ) N ;
    - u_regs.u_revision_bit_1.u_tielo sg13g2_tielo + FIXED ( 157920 136080 ) N ;
    - u_regs.u_revision_bit_1.u_tiehi sg13g2_tiehi + FIXED ( 159840 136080 ) N ;
    - u_regs.read_revision_1 sg13g2_nand2_1 + PLACED ( 158080 139860 ) N ;
    - u_regs.u_revision_bit_2.u_tielo sg13g2_tielo + FIXED ( 161760 136080 ) N ;
    - u_regs.u_revision_bit_2.u_tiehi sg13g2_tiehi + FIXED ( 163680 136080 ) N ;
    - u_regs.read_revision_2 sg13g2_nand2_1 + PLACED ( 162080 139860 ) N ;
    - u_regs.u_revision_bit_3.u_tielo sg13g2_tielo + FIXED ( 165600 136080 ) N ;
    - u_regs.u_revision_bit_3.u_tiehi sg13g2_tiehi + FIXED ( 167520 136080 ) N ;
    - u_regs.read_revision_3 sg13g2_nand2_1 + PLACED ( 166080 139860 ) N ;
    - u_regs.u_revision_bit_4.u_tielo sg13g2_tielo + FIXED ( 169440 136080 ) N ;
    - u_regs.u_revision_bit_4.u_tiehi sg13g2_tiehi + FIXED ( 171360 136080 ) N ;
    - u_regs.read_revision_4 sg13g2_nand2_1 + PLACED ( 170080 139860 ) N ;
    - u_regs.u_revision_bit_5.u_tielo sg13g2_tielo + FIXED ( 173280 136080 ) N ;
    - u_regs.u_revision_bit_5.u_tiehi sg13g2_tiehi + FIXED ( 175200 136080 ) N ;
    - u_regs.read_revision_5 sg13g2_nand2_1 + PLACED ( 174080 139860 ) N ;
    - u_regs.u_revision_bit_6.u_tielo sg13g2_tielo + FIXED ( 177120 136080 ) N ;
    - u_regs.u_revision_bit_6.u_tiehi sg13g2_tiehi + FIXED ( 179040 136080 ) N ;
    - u_regs.read_revision_6 sg13g2_nand2_1 + PLACED ( 178080 139860 ) N ;
    - u_regs.u_revision_bit_7.u_tielo sg13g2_tielo + FIXED ( 180960 136080 ) N ;
    - u_regs.u_revision_bit_7.u_tiehi sg13g2_tiehi + FIXED ( 182880 136080 ) N ;
    - u_regs.read_revision_7 sg13g2_nand2_1 + PLACED ( 182080 139860 ) N ;
    - u_fifos.g_fifo\[0\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 793220 1409050 ) N + HALO 10000 10000 10000 10000 ;
    - u_fifos.g_fifo\[1\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1616050 1409050 ) N + HALO 10000 10000 10000 10000 ;
    - u_fifos.g_fifo\[2\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 793220 1192080 ) FS + HALO 10000 10000 10000 10000 ;
    - u_fifos.g_fifo\[3\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1616050 1192080 ) FS + HALO 10000 10000 10000 10000 ;
    - u_output.g_bank\[0\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1616050 844350 ) N + HALO 10000 10000 10000 10000 ;
    - u_output.g_bank\[1\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1616050 587380 ) FS + HALO 10000 10000 10000 10000 ;
    - u_fifos.g_fifo\[4\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 793220 239650 ) N + HALO 10000 10000 10000 10000 ;
    - u_fifos.g_fifo\[5\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1616050 239650 ) N + HALO 10000 10000 10000 10000 ;
    - u_fifos.g_fifo\[6\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 793220 22680 ) FS + HALO 10000 10000 10000 10000 ;
    - u_fifos.g_fifo\[7\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1616050 22680 ) FS + HALO 10000 10000 10000 10000 ;
END COMPONENTS
PINS 27 ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -300 -100 ) ( 300 100 )
        + PLACED ( 300 784350 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -300 -100 ) ( 300 100 )
        + PLACED ( 300 794350 ) N ;
    - sym_valid + NET sym_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -300 -100 ) ( 300 100 )
        + PLACED ( 2352660 784350 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 134080 1568400 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 154080 1568400 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 39080 300 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 74080 300 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 84080 300 ) N ;
    - bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 94080 300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 134080 300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 144080 300 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 154080 300 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 164080 300 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 174080 300 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 184080 300 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 194080 300 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 204080 300 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 214080 300 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 224080 300 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 234080 300 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 244080 300 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 254080 300 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 264080 300 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 274080 300 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 284080 300 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -10000 -8000 ) ( 10000 8000 )
        + FIXED ( 399660 1560700 ) N
      + PORT + LAYER TopMetal2 ( -10000 -8000 ) ( 10000 8000 )
        + FIXED ( 1183980 1560700 ) N
      + PORT + LAYER TopMetal2 ( -10000 -8000 ) ( 10000 8000 )
        + FIXED ( 1968300 1560700 ) N
      + PORT + LAYER TopMetal2 ( -10000 -8000 ) ( 10000 8000 )
        + FIXED ( 595740 8000 ) N
      + PORT + LAYER TopMetal2 ( -10000 -8000 ) ( 10000 8000 )
        + FIXED ( 1772220 8000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal2 ( -10000 -8000 ) ( 10000 8000 )
        + FIXED ( 384660 1560700 ) N
      + PORT + LAYER TopMetal2 ( -10000 -8000 ) ( 10000 8000 )
        + FIXED ( 1168980 1560700 ) N
      + PORT + LAYER TopMetal2 ( -10000 -8000 ) ( 10000 8000 )
        + FIXED ( 1953300 1560700 ) N
      + PORT + LAYER TopMetal2 ( -10000 -8000 ) ( 10000 8000 )
        + FIXED ( 580740 8000 ) N
      + PORT + LAYER TopMetal2 ( -10000 -8000 ) ( 10000 8000 )
        + FIXED ( 1757220 8000 ) N ;
END PINS
NETS 67 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SCD ) + USE SIGNAL ;
    - chain0_flop0_q ( chain0_flop0 Q ) ( chain0_flop1 SCD ) + USE SIGNAL ;
    - chain0_flop1_q ( chain0_flop1 Q ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( chain0_flop2 SCD ) + USE SIGNAL ;
    - chain0_flop2_q ( chain0_flop2 Q ) ( scan_out_0_buf A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_0_buf X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SCD ) + USE SIGNAL ;
    - chain1_flop0_q ( chain1_flop0 Q ) ( chain1_flop1 SCD ) + USE SIGNAL ;
    - chain1_flop1_q ( chain1_flop1 Q ) ( chain1_flop2 SCD ) + USE SIGNAL ;
    - chain1_flop2_q ( chain1_flop2 Q ) ( scan_out_1_buf A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_1_buf X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SCD ) + USE SIGNAL ;
    - chain2_flop0_q ( chain2_flop0 Q ) ( chain2_flop1 SCD ) + USE SIGNAL ;
    - chain2_flop1_q ( chain2_flop1 Q ) ( chain2_flop2 SCD ) + USE SIGNAL ;
    - chain2_flop2_q ( chain2_flop2 Q ) ( scan_out_2_buf A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_2_buf X ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SCD ) + USE SIGNAL ;
    - chain3_flop0_q ( chain3_flop0 Q ) ( chain3_flop1 SCD ) + USE SIGNAL ;
    - chain3_flop1_q ( chain3_flop1 Q ) ( chain3_flop2 SCD ) + USE SIGNAL ;
    - chain3_flop2_q ( chain3_flop2 Q ) ( scan_out_3_buf A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_3_buf X ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop0 SCD ) + USE SIGNAL ;
    - chain4_flop0_q ( chain4_flop0 Q ) ( chain4_flop1 SCD ) + USE SIGNAL ;
    - chain4_flop1_q ( chain4_flop1 Q ) ( chain4_flop2 SCD ) + USE SIGNAL ;
    - chain4_flop2_q ( chain4_flop2 Q ) ( scan_out_4_buf A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_4_buf X ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop0 SCD ) + USE SIGNAL ;
    - chain5_flop0_q ( chain5_flop0 Q ) ( chain5_flop1 SCD ) + USE SIGNAL ;
    - chain5_flop1_q ( chain5_flop1 Q ) ( chain5_flop2 SCD ) + USE SIGNAL ;
    - chain5_flop2_q ( chain5_flop2 Q ) ( scan_out_5_buf A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_5_buf X ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop0 SCD ) + USE SIGNAL ;
    - chain6_flop0_q ( chain6_flop0 Q ) ( chain6_flop1 SCD ) + USE SIGNAL ;
    - chain6_flop1_q ( chain6_flop1 Q ) ( chain6_flop2 SCD ) + USE SIGNAL ;
    - chain6_flop2_q ( chain6_flop2 Q ) ( scan_out_6_buf A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_6_buf X ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SCD ) + USE SIGNAL ;
    - chain7_flop0_q ( chain7_flop0 Q ) ( u_core_reset_sync.stage1 SCD ) + USE SIGNAL ;
    - u_core_reset_sync.stage1_q ( u_core_reset_sync.stage1 Q ) ( u_core_reset_sync.stage2 SCD ) ( u_core_reset_sync.stage2 D ) + USE SIGNAL ;
    - u_core_reset_sync.stage2_q ( u_core_reset_sync.stage2 Q ) ( scan_out_7_buf A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_7_buf X ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - spare_000_slgcp_0_gclk ( spare_000_slgcp_0 GCLK ) ( spare_000_sdfrbpq_0 CLK ) + USE SIGNAL ;
    - spare_000_high ( spare_000_tiehi_0 L_HI ) ( spare_000_sdfrbpq_0 RESET_B ) + USE SIGNAL ;
    - spare_000_low_0 ( spare_000_tielo_0 L_LO ) ( spare_000_inv_0 A ) ( spare_000_inv_1 A ) ( spare_000_buf_0 A ) ( spare_000_nand2_0 A ) ( spare_000_nand2_0 B ) ( spare_000_nand2_1 A ) ( spare_000_nand2_1 B ) ( spare_000_nor2_0 A ) + USE SIGNAL ;
    - spare_000_low_1 ( spare_000_tielo_1 L_LO ) ( spare_000_nor2_0 B ) ( spare_000_nor2_1 A ) ( spare_000_nor2_1 B ) ( spare_000_a21oi_0 A1 ) ( spare_000_a21oi_0 A2 ) ( spare_000_a21oi_0 B1 ) ( spare_000_mux2_0 A0 ) ( spare_000_mux2_0 A1 ) + USE SIGNAL ;
    - spare_000_low_2 ( spare_000_tielo_2 L_LO ) ( spare_000_mux2_0 S ) ( spare_000_sdfrbpq_0 D ) ( spare_000_sdfrbpq_0 SCD ) ( spare_000_sdfrbpq_0 SCE ) ( spare_000_slgcp_0 GATE ) ( spare_000_slgcp_0 SCE ) + USE SIGNAL ;
    - u_regs.metal_revision\[0\] ( u_regs.u_revision_bit_0.u_tielo L_LO ) ( u_regs.read_revision_0 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_0._1_ ( u_regs.u_revision_bit_0.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[1\] ( u_regs.u_revision_bit_1.u_tielo L_LO ) ( u_regs.read_revision_1 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_1._1_ ( u_regs.u_revision_bit_1.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[2\] ( u_regs.u_revision_bit_2.u_tielo L_LO ) ( u_regs.read_revision_2 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_2._1_ ( u_regs.u_revision_bit_2.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[3\] ( u_regs.u_revision_bit_3.u_tielo L_LO ) ( u_regs.read_revision_3 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_3._1_ ( u_regs.u_revision_bit_3.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[4\] ( u_regs.u_revision_bit_4.u_tielo L_LO ) ( u_regs.read_revision_4 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_4._1_ ( u_regs.u_revision_bit_4.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[5\] ( u_regs.u_revision_bit_5.u_tielo L_LO ) ( u_regs.read_revision_5 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_5._1_ ( u_regs.u_revision_bit_5.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[6\] ( u_regs.u_revision_bit_6.u_tielo L_LO ) ( u_regs.read_revision_6 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_6._1_ ( u_regs.u_revision_bit_6.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[7\] ( u_regs.u_revision_bit_7.u_tielo L_LO ) ( u_regs.read_revision_7 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_7._1_ ( u_regs.u_revision_bit_7.u_tiehi L_HI ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( clock_gate CLK ) ( chain0_flop0 CLK ) ( chain0_flop2 CLK ) ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain2_flop2 CLK ) ( chain3_flop0 CLK ) ( chain3_flop1 CLK ) ( chain3_flop2 CLK ) ( chain4_flop0 CLK ) ( chain4_flop1 CLK ) ( chain4_flop2 CLK ) ( chain5_flop0 CLK ) ( chain5_flop1 CLK ) ( chain5_flop2 CLK ) ( chain6_flop0 CLK ) ( chain6_flop1 CLK ) ( chain6_flop2 CLK ) ( chain7_flop0 CLK ) ( u_core_reset_sync.stage1 CLK ) ( u_core_reset_sync.stage2 CLK ) ( spare_000_slgcp_0 CLK ) + USE SIGNAL ;
    - gated_clk ( clock_gate GCLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain1_flop2 CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( chain0_flop1 CLK ) ( scan_lockup_0_0 GATE_N ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_core_reset_sync.stage1 D ) + USE SIGNAL ;
    - u_regs.cover_0 ( u_regs.read_revision_5 B ) + USE SIGNAL
      + ROUTED Metal2 ( 157440 132080 ) ( 157440 142080 ) ;
END NETS
END DESIGN
