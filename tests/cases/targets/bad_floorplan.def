VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfi_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2040000 1360000 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 4166 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 1336220 FS DO 4166 BY 1 STEP 480 0 ;
TRACKS Y 210 DO 3238 STEP 420 LAYER Metal5 ;
COMPONENTS 19 ;
- u_pmat2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20000 1221220 ) N + HALO 20000 20000 20000 20000 ;
- u_pmat3.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1235520 1221220 ) N + HALO 20000 20000 20000 20000 ;
- u_pmat0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20000 1002440 ) N + HALO 20000 20000 20000 20000 ;
- u_pmat1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1235520 1002440 ) N + HALO 20000 20000 20000 20000 ;
- u_hist0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 60000 538780 ) FS + HALO 20000 20000 20000 20000 ;
- u_wgt0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1235520 538780 ) FS + HALO 20000 20000 20000 20000 ;
- u_hist1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20000 20000 ) FS + HALO 20000 20000 20000 20000 ;
- u_wgt1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1235520 20000 ) FS + HALO 20000 20000 20000 20000 ;
- u_core.r0_reg sg13g2_sdfrbp_1 + PLACED ( 810000 143780 ) N ;
- u_core.r1_reg sg13g2_sdfrbp_1 + PLACED ( 1020000 700000 ) N ;
- u_core.r2_reg sg13g2_sdfrbp_1 + PLACED ( 1040000 700000 ) N ;
- u_core.r3_reg sg13g2_sdfrbp_1 + PLACED ( 1060000 700000 ) N ;
- u_core.r4_reg sg13g2_sdfrbp_1 + PLACED ( 1080000 700000 ) N ;
- u_core.r5_reg sg13g2_sdfrbp_1 + PLACED ( 1100000 700000 ) N ;
- u_core.r6_reg sg13g2_sdfrbp_1 + PLACED ( 1120000 700000 ) N ;
- u_core.r7_reg sg13g2_sdfrbp_1 + PLACED ( 1140000 700000 ) N ;
- u_core.r8_reg sg13g2_sdfrbp_1 + PLACED ( 1160000 700000 ) N ;
- u_core.r9_reg sg13g2_sdfrbp_1 + PLACED ( 1180000 700000 ) N ;
- clk_buf sg13g2_buf_8 + PLACED ( 1000000 720000 ) N ;
END COMPONENTS
PINS 17 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1000000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1002000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1004000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1006000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1008000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1010000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1012000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1014000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1016000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1018000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1020000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1022000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1024000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1026000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1028000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1030000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1032000 0 ) N ;
END PINS
BLOCKAGES 638 ;
- LAYER Metal5 RECT ( 20000 740 ) ( 2020000 1360 ) ;
- LAYER Metal5 RECT ( 20000 2840 ) ( 2020000 3460 ) ;
- LAYER Metal5 RECT ( 20000 4940 ) ( 2020000 5560 ) ;
- LAYER Metal5 RECT ( 20000 7040 ) ( 2020000 7660 ) ;
- LAYER Metal5 RECT ( 20000 9140 ) ( 2020000 9760 ) ;
- LAYER Metal5 RECT ( 20000 11240 ) ( 1000000 11860 ) ;
- LAYER Metal5 RECT ( 20000 13340 ) ( 2020000 13960 ) ;
- LAYER Metal5 RECT ( 20000 15440 ) ( 2020000 16060 ) ;
- LAYER Metal5 RECT ( 20000 17540 ) ( 2020000 18160 ) ;
- LAYER Metal5 RECT ( 20000 19740 ) ( 2020000 20360 ) ;
- LAYER Metal5 RECT ( 20000 21740 ) ( 2020000 22360 ) ;
- LAYER Metal5 RECT ( 20000 23840 ) ( 2020000 24460 ) ;
- LAYER Metal5 RECT ( 20000 25940 ) ( 2020000 26560 ) ;
- LAYER Metal5 RECT ( 20000 28040 ) ( 2020000 28660 ) ;
- LAYER Metal5 RECT ( 20000 30140 ) ( 2020000 30760 ) ;
- LAYER Metal5 RECT ( 20000 32240 ) ( 2020000 32860 ) ;
- LAYER Metal5 RECT ( 20000 34340 ) ( 2020000 34960 ) ;
- LAYER Metal5 RECT ( 20000 36440 ) ( 2020000 37060 ) ;
- LAYER Metal5 RECT ( 20000 38540 ) ( 2020000 39160 ) ;
- LAYER Metal5 RECT ( 20000 40640 ) ( 2020000 41260 ) ;
- LAYER Metal5 RECT ( 20000 42740 ) ( 2020000 43360 ) ;
- LAYER Metal5 RECT ( 20000 45260 ) ( 2020000 45880 ) ;
- LAYER Metal5 RECT ( 20000 47360 ) ( 2020000 47980 ) ;
- LAYER Metal5 RECT ( 20000 49460 ) ( 2020000 50080 ) ;
- LAYER Metal5 RECT ( 20000 51560 ) ( 2020000 52180 ) ;
- LAYER Metal5 RECT ( 20000 53660 ) ( 2020000 54280 ) ;
- LAYER Metal5 RECT ( 20000 55760 ) ( 2020000 56380 ) ;
- LAYER Metal5 RECT ( 20000 57860 ) ( 2020000 58480 ) ;
- LAYER Metal5 RECT ( 20000 59960 ) ( 2020000 60580 ) ;
- LAYER Metal5 RECT ( 20000 62060 ) ( 2020000 62680 ) ;
- LAYER Metal5 RECT ( 20000 64160 ) ( 2020000 64780 ) ;
- LAYER Metal5 RECT ( 20000 66260 ) ( 2020000 66880 ) ;
- LAYER Metal5 RECT ( 20000 68360 ) ( 2020000 68980 ) ;
- LAYER Metal5 RECT ( 20000 70460 ) ( 2020000 71080 ) ;
- LAYER Metal5 RECT ( 20000 72560 ) ( 2020000 73180 ) ;
- LAYER Metal5 RECT ( 20000 74660 ) ( 2020000 75280 ) ;
- LAYER Metal5 RECT ( 20000 76760 ) ( 2020000 77380 ) ;
- LAYER Metal5 RECT ( 20000 78860 ) ( 2020000 79480 ) ;
- LAYER Metal5 RECT ( 20000 80960 ) ( 2020000 81580 ) ;
- LAYER Metal5 RECT ( 20000 83060 ) ( 2020000 83680 ) ;
- LAYER Metal5 RECT ( 20000 85160 ) ( 2020000 85780 ) ;
- LAYER Metal5 RECT ( 20000 87260 ) ( 2020000 87880 ) ;
- LAYER Metal5 RECT ( 20000 89360 ) ( 2020000 89980 ) ;
- LAYER Metal5 RECT ( 20000 91460 ) ( 2020000 92080 ) ;
- LAYER Metal5 RECT ( 20000 93560 ) ( 2020000 94180 ) ;
- LAYER Metal5 RECT ( 20000 95660 ) ( 2020000 96280 ) ;
- LAYER Metal5 RECT ( 20000 97760 ) ( 2020000 98380 ) ;
- LAYER Metal5 RECT ( 20000 99860 ) ( 2020000 100480 ) ;
- LAYER Metal5 RECT ( 20000 101960 ) ( 2020000 102580 ) ;
- LAYER Metal5 RECT ( 20000 104060 ) ( 2020000 104680 ) ;
- LAYER Metal5 RECT ( 20000 106160 ) ( 2020000 106780 ) ;
- LAYER Metal5 RECT ( 20000 108260 ) ( 2020000 108880 ) ;
- LAYER Metal5 RECT ( 20000 110360 ) ( 2020000 110980 ) ;
- LAYER Metal5 RECT ( 20000 112460 ) ( 2020000 113080 ) ;
- LAYER Metal5 RECT ( 20000 114560 ) ( 2020000 115180 ) ;
- LAYER Metal5 RECT ( 20000 116660 ) ( 2020000 117280 ) ;
- LAYER Metal5 RECT ( 20000 118760 ) ( 2020000 119380 ) ;
- LAYER Metal5 RECT ( 20000 120860 ) ( 2020000 121480 ) ;
- LAYER Metal5 RECT ( 20000 122960 ) ( 2020000 123580 ) ;
- LAYER Metal5 RECT ( 20000 125060 ) ( 2020000 125680 ) ;
- LAYER Metal5 RECT ( 20000 127160 ) ( 2020000 127780 ) ;
- LAYER Metal5 RECT ( 20000 129260 ) ( 2020000 129880 ) ;
- LAYER Metal5 RECT ( 20000 131360 ) ( 2020000 131980 ) ;
- LAYER Metal5 RECT ( 20000 133460 ) ( 2020000 134080 ) ;
- LAYER Metal5 RECT ( 20000 135560 ) ( 2020000 136180 ) ;
- LAYER Metal5 RECT ( 20000 137660 ) ( 2020000 138280 ) ;
- LAYER Metal5 RECT ( 20000 139760 ) ( 2020000 140380 ) ;
- LAYER Metal5 RECT ( 20000 141860 ) ( 2020000 142480 ) ;
- LAYER Metal5 RECT ( 20000 143960 ) ( 2020000 144580 ) ;
- LAYER Metal5 RECT ( 20000 146060 ) ( 2020000 146680 ) ;
- LAYER Metal5 RECT ( 20000 148160 ) ( 2020000 148780 ) ;
- LAYER Metal5 RECT ( 20000 150260 ) ( 2020000 150880 ) ;
- LAYER Metal5 RECT ( 20000 152360 ) ( 2020000 152980 ) ;
- LAYER Metal5 RECT ( 20000 154460 ) ( 2020000 155080 ) ;
- LAYER Metal5 RECT ( 20000 156560 ) ( 2020000 157180 ) ;
- LAYER Metal5 RECT ( 20000 158660 ) ( 2020000 159280 ) ;
- LAYER Metal5 RECT ( 20000 160760 ) ( 2020000 161380 ) ;
- LAYER Metal5 RECT ( 20000 162860 ) ( 2020000 163480 ) ;
- LAYER Metal5 RECT ( 20000 164960 ) ( 2020000 165580 ) ;
- LAYER Metal5 RECT ( 20000 167060 ) ( 2020000 167680 ) ;
- LAYER Metal5 RECT ( 20000 169160 ) ( 2020000 169780 ) ;
- LAYER Metal5 RECT ( 20000 171260 ) ( 2020000 171880 ) ;
- LAYER Metal5 RECT ( 20000 173360 ) ( 2020000 173980 ) ;
- LAYER Metal5 RECT ( 20000 175460 ) ( 2020000 176080 ) ;
- LAYER Metal5 RECT ( 20000 177560 ) ( 2020000 178180 ) ;
- LAYER Metal5 RECT ( 20000 179660 ) ( 2020000 180280 ) ;
- LAYER Metal5 RECT ( 20000 181760 ) ( 2020000 182380 ) ;
- LAYER Metal5 RECT ( 20000 183860 ) ( 2020000 184480 ) ;
- LAYER Metal5 RECT ( 20000 185960 ) ( 2020000 186580 ) ;
- LAYER Metal5 RECT ( 20000 188060 ) ( 2020000 188680 ) ;
- LAYER Metal5 RECT ( 20000 190160 ) ( 2020000 190780 ) ;
- LAYER Metal5 RECT ( 20000 192260 ) ( 2020000 192880 ) ;
- LAYER Metal5 RECT ( 20000 194360 ) ( 2020000 194980 ) ;
- LAYER Metal5 RECT ( 20000 196460 ) ( 2020000 197080 ) ;
- LAYER Metal5 RECT ( 20000 198560 ) ( 2020000 199180 ) ;
- LAYER Metal5 RECT ( 20000 200660 ) ( 2020000 201280 ) ;
- LAYER Metal5 RECT ( 20000 202760 ) ( 2020000 203380 ) ;
- LAYER Metal5 RECT ( 20000 204860 ) ( 2020000 205480 ) ;
- LAYER Metal5 RECT ( 20000 206960 ) ( 2020000 207580 ) ;
- LAYER Metal5 RECT ( 20000 209060 ) ( 2020000 209680 ) ;
- LAYER Metal5 RECT ( 20000 211160 ) ( 2020000 211780 ) ;
- LAYER Metal5 RECT ( 20000 213260 ) ( 2020000 213880 ) ;
- LAYER Metal5 RECT ( 20000 215360 ) ( 2020000 215980 ) ;
- LAYER Metal5 RECT ( 20000 217460 ) ( 2020000 218080 ) ;
- LAYER Metal5 RECT ( 20000 219560 ) ( 2020000 220180 ) ;
- LAYER Metal5 RECT ( 20000 221660 ) ( 2020000 222280 ) ;
- LAYER Metal5 RECT ( 20000 223760 ) ( 2020000 224380 ) ;
- LAYER Metal5 RECT ( 20000 225860 ) ( 2020000 226480 ) ;
- LAYER Metal5 RECT ( 20000 227960 ) ( 2020000 228580 ) ;
- LAYER Metal5 RECT ( 20000 230060 ) ( 2020000 230680 ) ;
- LAYER Metal5 RECT ( 20000 232160 ) ( 2020000 232780 ) ;
- LAYER Metal5 RECT ( 20000 234260 ) ( 2020000 234880 ) ;
- LAYER Metal5 RECT ( 20000 236360 ) ( 2020000 236980 ) ;
- LAYER Metal5 RECT ( 20000 238460 ) ( 2020000 239080 ) ;
- LAYER Metal5 RECT ( 20000 240560 ) ( 2020000 241180 ) ;
- LAYER Metal5 RECT ( 20000 242660 ) ( 2020000 243280 ) ;
- LAYER Metal5 RECT ( 20000 244760 ) ( 2020000 245380 ) ;
- LAYER Metal5 RECT ( 20000 246860 ) ( 2020000 247480 ) ;
- LAYER Metal5 RECT ( 20000 248960 ) ( 2020000 249580 ) ;
- LAYER Metal5 RECT ( 20000 251060 ) ( 2020000 251680 ) ;
- LAYER Metal5 RECT ( 20000 253160 ) ( 2020000 253780 ) ;
- LAYER Metal5 RECT ( 20000 255260 ) ( 2020000 255880 ) ;
- LAYER Metal5 RECT ( 20000 257360 ) ( 2020000 257980 ) ;
- LAYER Metal5 RECT ( 20000 259460 ) ( 2020000 260080 ) ;
- LAYER Metal5 RECT ( 20000 261560 ) ( 2020000 262180 ) ;
- LAYER Metal5 RECT ( 20000 263660 ) ( 2020000 264280 ) ;
- LAYER Metal5 RECT ( 20000 265760 ) ( 2020000 266380 ) ;
- LAYER Metal5 RECT ( 20000 267860 ) ( 2020000 268480 ) ;
- LAYER Metal5 RECT ( 20000 269960 ) ( 2020000 270580 ) ;
- LAYER Metal5 RECT ( 20000 272060 ) ( 2020000 272680 ) ;
- LAYER Metal5 RECT ( 20000 274160 ) ( 2020000 274780 ) ;
- LAYER Metal5 RECT ( 20000 276260 ) ( 2020000 276880 ) ;
- LAYER Metal5 RECT ( 20000 278360 ) ( 2020000 278980 ) ;
- LAYER Metal5 RECT ( 20000 280460 ) ( 2020000 281080 ) ;
- LAYER Metal5 RECT ( 20000 282560 ) ( 2020000 283180 ) ;
- LAYER Metal5 RECT ( 20000 284660 ) ( 2020000 285280 ) ;
- LAYER Metal5 RECT ( 20000 286760 ) ( 2020000 287380 ) ;
- LAYER Metal5 RECT ( 20000 288860 ) ( 2020000 289480 ) ;
- LAYER Metal5 RECT ( 20000 290960 ) ( 2020000 291580 ) ;
- LAYER Metal5 RECT ( 20000 293060 ) ( 2020000 293680 ) ;
- LAYER Metal5 RECT ( 20000 295160 ) ( 2020000 295780 ) ;
- LAYER Metal5 RECT ( 20000 297260 ) ( 2020000 297880 ) ;
- LAYER Metal5 RECT ( 20000 299360 ) ( 2020000 299980 ) ;
- LAYER Metal5 RECT ( 20000 301460 ) ( 2020000 302080 ) ;
- LAYER Metal5 RECT ( 20000 303560 ) ( 2020000 304180 ) ;
- LAYER Metal5 RECT ( 20000 305660 ) ( 2020000 306280 ) ;
- LAYER Metal5 RECT ( 20000 307760 ) ( 2020000 308380 ) ;
- LAYER Metal5 RECT ( 20000 309860 ) ( 2020000 310480 ) ;
- LAYER Metal5 RECT ( 20000 311960 ) ( 2020000 312580 ) ;
- LAYER Metal5 RECT ( 20000 314060 ) ( 2020000 314680 ) ;
- LAYER Metal5 RECT ( 20000 316160 ) ( 2020000 316780 ) ;
- LAYER Metal5 RECT ( 20000 318260 ) ( 2020000 318880 ) ;
- LAYER Metal5 RECT ( 20000 320360 ) ( 2020000 320980 ) ;
- LAYER Metal5 RECT ( 20000 322460 ) ( 2020000 323080 ) ;
- LAYER Metal5 RECT ( 20000 324560 ) ( 2020000 325180 ) ;
- LAYER Metal5 RECT ( 20000 326660 ) ( 2020000 327280 ) ;
- LAYER Metal5 RECT ( 20000 328760 ) ( 2020000 329380 ) ;
- LAYER Metal5 RECT ( 20000 330860 ) ( 2020000 331480 ) ;
- LAYER Metal5 RECT ( 20000 332960 ) ( 2020000 333580 ) ;
- LAYER Metal5 RECT ( 20000 335060 ) ( 2020000 335680 ) ;
- LAYER Metal5 RECT ( 20000 337160 ) ( 2020000 337780 ) ;
- LAYER Metal5 RECT ( 20000 339260 ) ( 2020000 339880 ) ;
- LAYER Metal5 RECT ( 20000 341360 ) ( 2020000 341980 ) ;
- LAYER Metal5 RECT ( 20000 343460 ) ( 2020000 344080 ) ;
- LAYER Metal5 RECT ( 20000 345560 ) ( 2020000 346180 ) ;
- LAYER Metal5 RECT ( 20000 347660 ) ( 2020000 348280 ) ;
- LAYER Metal5 RECT ( 20000 349760 ) ( 2020000 350380 ) ;
- LAYER Metal5 RECT ( 20000 351860 ) ( 2020000 352480 ) ;
- LAYER Metal5 RECT ( 20000 353960 ) ( 2020000 354580 ) ;
- LAYER Metal5 RECT ( 20000 356060 ) ( 2020000 356680 ) ;
- LAYER Metal5 RECT ( 20000 358160 ) ( 2020000 358780 ) ;
- LAYER Metal5 RECT ( 20000 360260 ) ( 2020000 360880 ) ;
- LAYER Metal5 RECT ( 20000 362360 ) ( 2020000 362980 ) ;
- LAYER Metal5 RECT ( 20000 364460 ) ( 2020000 365080 ) ;
- LAYER Metal5 RECT ( 20000 366560 ) ( 2020000 367180 ) ;
- LAYER Metal5 RECT ( 20000 368660 ) ( 2020000 369280 ) ;
- LAYER Metal5 RECT ( 20000 370760 ) ( 2020000 371380 ) ;
- LAYER Metal5 RECT ( 20000 372860 ) ( 2020000 373480 ) ;
- LAYER Metal5 RECT ( 20000 374960 ) ( 2020000 375580 ) ;
- LAYER Metal5 RECT ( 20000 377060 ) ( 2020000 377680 ) ;
- LAYER Metal5 RECT ( 20000 379160 ) ( 2020000 379780 ) ;
- LAYER Metal5 RECT ( 20000 381260 ) ( 2020000 381880 ) ;
- LAYER Metal5 RECT ( 20000 383360 ) ( 2020000 383980 ) ;
- LAYER Metal5 RECT ( 20000 385460 ) ( 2020000 386080 ) ;
- LAYER Metal5 RECT ( 20000 387560 ) ( 2020000 388180 ) ;
- LAYER Metal5 RECT ( 20000 389660 ) ( 2020000 390280 ) ;
- LAYER Metal5 RECT ( 20000 391760 ) ( 2020000 392380 ) ;
- LAYER Metal5 RECT ( 20000 393860 ) ( 2020000 394480 ) ;
- LAYER Metal5 RECT ( 20000 395960 ) ( 2020000 396580 ) ;
- LAYER Metal5 RECT ( 20000 398060 ) ( 2020000 398680 ) ;
- LAYER Metal5 RECT ( 20000 400160 ) ( 2020000 400780 ) ;
- LAYER Metal5 RECT ( 20000 402260 ) ( 2020000 402880 ) ;
- LAYER Metal5 RECT ( 20000 404360 ) ( 2020000 404980 ) ;
- LAYER Metal5 RECT ( 20000 406460 ) ( 2020000 407080 ) ;
- LAYER Metal5 RECT ( 20000 408560 ) ( 2020000 409180 ) ;
- LAYER Metal5 RECT ( 20000 410660 ) ( 2020000 411280 ) ;
- LAYER Metal5 RECT ( 20000 412760 ) ( 2020000 413380 ) ;
- LAYER Metal5 RECT ( 20000 414860 ) ( 2020000 415480 ) ;
- LAYER Metal5 RECT ( 20000 416960 ) ( 2020000 417580 ) ;
- LAYER Metal5 RECT ( 20000 419060 ) ( 2020000 419680 ) ;
- LAYER Metal5 RECT ( 20000 421160 ) ( 2020000 421780 ) ;
- LAYER Metal5 RECT ( 20000 423260 ) ( 2020000 423880 ) ;
- LAYER Metal5 RECT ( 20000 425360 ) ( 2020000 425980 ) ;
- LAYER Metal5 RECT ( 20000 427460 ) ( 2020000 428080 ) ;
- LAYER Metal5 RECT ( 20000 429560 ) ( 2020000 430180 ) ;
- LAYER Metal5 RECT ( 20000 431660 ) ( 2020000 432280 ) ;
- LAYER Metal5 RECT ( 20000 433760 ) ( 2020000 434380 ) ;
- LAYER Metal5 RECT ( 20000 435860 ) ( 2020000 436480 ) ;
- LAYER Metal5 RECT ( 20000 437960 ) ( 2020000 438580 ) ;
- LAYER Metal5 RECT ( 20000 440060 ) ( 2020000 440680 ) ;
- LAYER Metal5 RECT ( 20000 442160 ) ( 2020000 442780 ) ;
- LAYER Metal5 RECT ( 20000 444260 ) ( 2020000 444880 ) ;
- LAYER Metal5 RECT ( 20000 446360 ) ( 2020000 446980 ) ;
- LAYER Metal5 RECT ( 20000 448460 ) ( 2020000 449080 ) ;
- LAYER Metal5 RECT ( 20000 450560 ) ( 2020000 451180 ) ;
- LAYER Metal5 RECT ( 20000 452660 ) ( 2020000 453280 ) ;
- LAYER Metal5 RECT ( 20000 454760 ) ( 2020000 455380 ) ;
- LAYER Metal5 RECT ( 20000 456860 ) ( 2020000 457480 ) ;
- LAYER Metal5 RECT ( 20000 458960 ) ( 2020000 459580 ) ;
- LAYER Metal5 RECT ( 20000 461060 ) ( 2020000 461680 ) ;
- LAYER Metal5 RECT ( 20000 463160 ) ( 2020000 463780 ) ;
- LAYER Metal5 RECT ( 20000 465260 ) ( 2020000 465880 ) ;
- LAYER Metal5 RECT ( 20000 467360 ) ( 2020000 467980 ) ;
- LAYER Metal5 RECT ( 20000 469460 ) ( 2020000 470080 ) ;
- LAYER Metal5 RECT ( 20000 471560 ) ( 2020000 472180 ) ;
- LAYER Metal5 RECT ( 20000 473660 ) ( 2020000 474280 ) ;
- LAYER Metal5 RECT ( 20000 475760 ) ( 2020000 476380 ) ;
- LAYER Metal5 RECT ( 20000 477860 ) ( 2020000 478480 ) ;
- LAYER Metal5 RECT ( 20000 479960 ) ( 2020000 480580 ) ;
- LAYER Metal5 RECT ( 20000 482060 ) ( 2020000 482680 ) ;
- LAYER Metal5 RECT ( 20000 484160 ) ( 2020000 484780 ) ;
- LAYER Metal5 RECT ( 20000 486260 ) ( 2020000 486880 ) ;
- LAYER Metal5 RECT ( 20000 488360 ) ( 2020000 488980 ) ;
- LAYER Metal5 RECT ( 20000 490460 ) ( 2020000 491080 ) ;
- LAYER Metal5 RECT ( 20000 492560 ) ( 2020000 493180 ) ;
- LAYER Metal5 RECT ( 20000 494660 ) ( 2020000 495280 ) ;
- LAYER Metal5 RECT ( 20000 496760 ) ( 2020000 497380 ) ;
- LAYER Metal5 RECT ( 20000 498860 ) ( 2020000 499480 ) ;
- LAYER Metal5 RECT ( 20000 500960 ) ( 2020000 501580 ) ;
- LAYER Metal5 RECT ( 20000 503060 ) ( 2020000 503680 ) ;
- LAYER Metal5 RECT ( 20000 505160 ) ( 2020000 505780 ) ;
- LAYER Metal5 RECT ( 20000 507260 ) ( 2020000 507880 ) ;
- LAYER Metal5 RECT ( 20000 509360 ) ( 2020000 509980 ) ;
- LAYER Metal5 RECT ( 20000 511460 ) ( 2020000 512080 ) ;
- LAYER Metal5 RECT ( 20000 513560 ) ( 2020000 514180 ) ;
- LAYER Metal5 RECT ( 20000 515660 ) ( 2020000 516280 ) ;
- LAYER Metal5 RECT ( 20000 517760 ) ( 2020000 518380 ) ;
- LAYER Metal5 RECT ( 20000 519860 ) ( 2020000 520480 ) ;
- LAYER Metal5 RECT ( 20000 521960 ) ( 2020000 522580 ) ;
- LAYER Metal5 RECT ( 20000 524060 ) ( 2020000 524680 ) ;
- LAYER Metal5 RECT ( 20000 526160 ) ( 2020000 526780 ) ;
- LAYER Metal5 RECT ( 20000 528260 ) ( 2020000 528880 ) ;
- LAYER Metal5 RECT ( 20000 530360 ) ( 2020000 530980 ) ;
- LAYER Metal5 RECT ( 20000 532460 ) ( 2020000 533080 ) ;
- LAYER Metal5 RECT ( 20000 534560 ) ( 2020000 535180 ) ;
- LAYER Metal5 RECT ( 20000 536660 ) ( 2020000 537280 ) ;
- LAYER Metal5 RECT ( 20000 538760 ) ( 2020000 539380 ) ;
- LAYER Metal5 RECT ( 20000 540860 ) ( 2020000 541480 ) ;
- LAYER Metal5 RECT ( 20000 542960 ) ( 2020000 543580 ) ;
- LAYER Metal5 RECT ( 20000 545060 ) ( 2020000 545680 ) ;
- LAYER Metal5 RECT ( 20000 547160 ) ( 2020000 547780 ) ;
- LAYER Metal5 RECT ( 20000 549260 ) ( 2020000 549880 ) ;
- LAYER Metal5 RECT ( 20000 551360 ) ( 2020000 551980 ) ;
- LAYER Metal5 RECT ( 20000 553460 ) ( 2020000 554080 ) ;
- LAYER Metal5 RECT ( 20000 555560 ) ( 2020000 556180 ) ;
- LAYER Metal5 RECT ( 20000 557660 ) ( 2020000 558280 ) ;
- LAYER Metal5 RECT ( 20000 559760 ) ( 2020000 560380 ) ;
- LAYER Metal5 RECT ( 20000 561860 ) ( 2020000 562480 ) ;
- LAYER Metal5 RECT ( 20000 563960 ) ( 2020000 564580 ) ;
- LAYER Metal5 RECT ( 20000 566060 ) ( 2020000 566680 ) ;
- LAYER Metal5 RECT ( 20000 568160 ) ( 2020000 568780 ) ;
- LAYER Metal5 RECT ( 20000 570260 ) ( 2020000 570880 ) ;
- LAYER Metal5 RECT ( 20000 572360 ) ( 2020000 572980 ) ;
- LAYER Metal5 RECT ( 20000 574460 ) ( 2020000 575080 ) ;
- LAYER Metal5 RECT ( 20000 576560 ) ( 2020000 577180 ) ;
- LAYER Metal5 RECT ( 20000 578660 ) ( 2020000 579280 ) ;
- LAYER Metal5 RECT ( 20000 580760 ) ( 2020000 581380 ) ;
- LAYER Metal5 RECT ( 20000 582860 ) ( 2020000 583480 ) ;
- LAYER Metal5 RECT ( 20000 584960 ) ( 2020000 585580 ) ;
- LAYER Metal5 RECT ( 20000 587060 ) ( 2020000 587680 ) ;
- LAYER Metal5 RECT ( 20000 589160 ) ( 2020000 589780 ) ;
- LAYER Metal5 RECT ( 20000 591260 ) ( 2020000 591880 ) ;
- LAYER Metal5 RECT ( 20000 593360 ) ( 2020000 593980 ) ;
- LAYER Metal5 RECT ( 20000 595460 ) ( 2020000 596080 ) ;
- LAYER Metal5 RECT ( 20000 597560 ) ( 2020000 598180 ) ;
- LAYER Metal5 RECT ( 20000 599660 ) ( 2020000 600280 ) ;
- LAYER Metal5 RECT ( 20000 601760 ) ( 2020000 602380 ) ;
- LAYER Metal5 RECT ( 20000 603860 ) ( 2020000 604480 ) ;
- LAYER Metal5 RECT ( 20000 605960 ) ( 2020000 606580 ) ;
- LAYER Metal5 RECT ( 20000 608060 ) ( 2020000 608680 ) ;
- LAYER Metal5 RECT ( 20000 610160 ) ( 2020000 610780 ) ;
- LAYER Metal5 RECT ( 20000 612260 ) ( 2020000 612880 ) ;
- LAYER Metal5 RECT ( 20000 614360 ) ( 2020000 614980 ) ;
- LAYER Metal5 RECT ( 20000 616460 ) ( 2020000 617080 ) ;
- LAYER Metal5 RECT ( 20000 618560 ) ( 2020000 619180 ) ;
- LAYER Metal5 RECT ( 20000 620660 ) ( 2020000 621280 ) ;
- LAYER Metal5 RECT ( 20000 622760 ) ( 2020000 623380 ) ;
- LAYER Metal5 RECT ( 20000 624860 ) ( 2020000 625480 ) ;
- LAYER Metal5 RECT ( 20000 626960 ) ( 2020000 627580 ) ;
- LAYER Metal5 RECT ( 20000 629060 ) ( 2020000 629680 ) ;
- LAYER Metal5 RECT ( 20000 631160 ) ( 2020000 631780 ) ;
- LAYER Metal5 RECT ( 20000 633260 ) ( 2020000 633880 ) ;
- LAYER Metal5 RECT ( 20000 635360 ) ( 2020000 635980 ) ;
- LAYER Metal5 RECT ( 20000 637460 ) ( 2020000 638080 ) ;
- LAYER Metal5 RECT ( 20000 639560 ) ( 2020000 640180 ) ;
- LAYER Metal5 RECT ( 20000 641660 ) ( 2020000 642280 ) ;
- LAYER Metal5 RECT ( 20000 643760 ) ( 2020000 644380 ) ;
- LAYER Metal5 RECT ( 20000 645860 ) ( 2020000 646480 ) ;
- LAYER Metal5 RECT ( 20000 647960 ) ( 2020000 648580 ) ;
- LAYER Metal5 RECT ( 20000 650060 ) ( 2020000 650680 ) ;
- LAYER Metal5 RECT ( 20000 652160 ) ( 2020000 652780 ) ;
- LAYER Metal5 RECT ( 20000 654260 ) ( 2020000 654880 ) ;
- LAYER Metal5 RECT ( 20000 656360 ) ( 2020000 656980 ) ;
- LAYER Metal5 RECT ( 20000 658460 ) ( 2020000 659080 ) ;
- LAYER Metal5 RECT ( 20000 660560 ) ( 2020000 661180 ) ;
- LAYER Metal5 RECT ( 20000 662660 ) ( 2020000 663280 ) ;
- LAYER Metal5 RECT ( 20000 664760 ) ( 2020000 665380 ) ;
- LAYER Metal5 RECT ( 20000 666860 ) ( 2020000 667480 ) ;
- LAYER Metal5 RECT ( 20000 668960 ) ( 2020000 669580 ) ;
- LAYER Metal5 RECT ( 20000 671060 ) ( 2020000 671680 ) ;
- LAYER Metal5 RECT ( 20000 673160 ) ( 2020000 673780 ) ;
- LAYER Metal5 RECT ( 20000 675260 ) ( 2020000 675880 ) ;
- LAYER Metal5 RECT ( 20000 677360 ) ( 2020000 677980 ) ;
- LAYER Metal5 RECT ( 20000 679460 ) ( 2020000 680080 ) ;
- LAYER Metal5 RECT ( 20000 681560 ) ( 2020000 682180 ) ;
- LAYER Metal5 RECT ( 20000 683660 ) ( 2020000 684280 ) ;
- LAYER Metal5 RECT ( 20000 685760 ) ( 2020000 686380 ) ;
- LAYER Metal5 RECT ( 20000 687860 ) ( 2020000 688480 ) ;
- LAYER Metal5 RECT ( 20000 689960 ) ( 2020000 690580 ) ;
- LAYER Metal5 RECT ( 20000 692060 ) ( 2020000 692680 ) ;
- LAYER Metal5 RECT ( 20000 694160 ) ( 2020000 694780 ) ;
- LAYER Metal5 RECT ( 20000 696260 ) ( 2020000 696880 ) ;
- LAYER Metal5 RECT ( 20000 698360 ) ( 2020000 698980 ) ;
- LAYER Metal5 RECT ( 20000 700460 ) ( 2020000 701080 ) ;
- LAYER Metal5 RECT ( 20000 702560 ) ( 2020000 703180 ) ;
- LAYER Metal5 RECT ( 20000 704660 ) ( 2020000 705280 ) ;
- LAYER Metal5 RECT ( 20000 706760 ) ( 2020000 707380 ) ;
- LAYER Metal5 RECT ( 20000 708860 ) ( 2020000 709480 ) ;
- LAYER Metal5 RECT ( 20000 710960 ) ( 2020000 711580 ) ;
- LAYER Metal5 RECT ( 20000 713060 ) ( 2020000 713680 ) ;
- LAYER Metal5 RECT ( 20000 715160 ) ( 2020000 715780 ) ;
- LAYER Metal5 RECT ( 20000 717260 ) ( 2020000 717880 ) ;
- LAYER Metal5 RECT ( 20000 719360 ) ( 2020000 719980 ) ;
- LAYER Metal5 RECT ( 20000 721460 ) ( 2020000 722080 ) ;
- LAYER Metal5 RECT ( 20000 723560 ) ( 2020000 724180 ) ;
- LAYER Metal5 RECT ( 20000 725660 ) ( 2020000 726280 ) ;
- LAYER Metal5 RECT ( 20000 727760 ) ( 2020000 728380 ) ;
- LAYER Metal5 RECT ( 20000 729860 ) ( 2020000 730480 ) ;
- LAYER Metal5 RECT ( 20000 731960 ) ( 2020000 732580 ) ;
- LAYER Metal5 RECT ( 20000 734060 ) ( 2020000 734680 ) ;
- LAYER Metal5 RECT ( 20000 736160 ) ( 2020000 736780 ) ;
- LAYER Metal5 RECT ( 20000 738260 ) ( 2020000 738880 ) ;
- LAYER Metal5 RECT ( 20000 740360 ) ( 2020000 740980 ) ;
- LAYER Metal5 RECT ( 20000 742460 ) ( 2020000 743080 ) ;
- LAYER Metal5 RECT ( 20000 744560 ) ( 2020000 745180 ) ;
- LAYER Metal5 RECT ( 20000 746660 ) ( 2020000 747280 ) ;
- LAYER Metal5 RECT ( 20000 748760 ) ( 2020000 749380 ) ;
- LAYER Metal5 RECT ( 20000 750860 ) ( 2020000 751480 ) ;
- LAYER Metal5 RECT ( 20000 752960 ) ( 2020000 753580 ) ;
- LAYER Metal5 RECT ( 20000 755060 ) ( 2020000 755680 ) ;
- LAYER Metal5 RECT ( 20000 757160 ) ( 2020000 757780 ) ;
- LAYER Metal5 RECT ( 20000 759260 ) ( 2020000 759880 ) ;
- LAYER Metal5 RECT ( 20000 761360 ) ( 2020000 761980 ) ;
- LAYER Metal5 RECT ( 20000 763460 ) ( 2020000 764080 ) ;
- LAYER Metal5 RECT ( 20000 765560 ) ( 2020000 766180 ) ;
- LAYER Metal5 RECT ( 20000 767660 ) ( 2020000 768280 ) ;
- LAYER Metal5 RECT ( 20000 769760 ) ( 2020000 770380 ) ;
- LAYER Metal5 RECT ( 20000 771860 ) ( 2020000 772480 ) ;
- LAYER Metal5 RECT ( 20000 773960 ) ( 2020000 774580 ) ;
- LAYER Metal5 RECT ( 20000 776060 ) ( 2020000 776680 ) ;
- LAYER Metal5 RECT ( 20000 778160 ) ( 2020000 778780 ) ;
- LAYER Metal5 RECT ( 20000 780260 ) ( 2020000 780880 ) ;
- LAYER Metal5 RECT ( 20000 782360 ) ( 2020000 782980 ) ;
- LAYER Metal5 RECT ( 20000 784460 ) ( 2020000 785080 ) ;
- LAYER Metal5 RECT ( 20000 786560 ) ( 2020000 787180 ) ;
- LAYER Metal5 RECT ( 20000 788660 ) ( 2020000 789280 ) ;
- LAYER Metal5 RECT ( 20000 790760 ) ( 2020000 791380 ) ;
- LAYER Metal5 RECT ( 20000 792860 ) ( 2020000 793480 ) ;
- LAYER Metal5 RECT ( 20000 794960 ) ( 2020000 795580 ) ;
- LAYER Metal5 RECT ( 20000 797060 ) ( 2020000 797680 ) ;
- LAYER Metal5 RECT ( 20000 799160 ) ( 2020000 799780 ) ;
- LAYER Metal5 RECT ( 20000 801260 ) ( 2020000 801880 ) ;
- LAYER Metal5 RECT ( 20000 803360 ) ( 2020000 803980 ) ;
- LAYER Metal5 RECT ( 20000 805460 ) ( 2020000 806080 ) ;
- LAYER Metal5 RECT ( 20000 807560 ) ( 2020000 808180 ) ;
- LAYER Metal5 RECT ( 20000 809660 ) ( 2020000 810280 ) ;
- LAYER Metal5 RECT ( 20000 811760 ) ( 2020000 812380 ) ;
- LAYER Metal5 RECT ( 20000 813860 ) ( 2020000 814480 ) ;
- LAYER Metal5 RECT ( 20000 815960 ) ( 2020000 816580 ) ;
- LAYER Metal5 RECT ( 20000 818060 ) ( 2020000 818680 ) ;
- LAYER Metal5 RECT ( 20000 820160 ) ( 2020000 820780 ) ;
- LAYER Metal5 RECT ( 20000 822260 ) ( 2020000 822880 ) ;
- LAYER Metal5 RECT ( 20000 824360 ) ( 2020000 824980 ) ;
- LAYER Metal5 RECT ( 20000 826460 ) ( 2020000 827080 ) ;
- LAYER Metal5 RECT ( 20000 828560 ) ( 2020000 829180 ) ;
- LAYER Metal5 RECT ( 20000 830660 ) ( 2020000 831280 ) ;
- LAYER Metal5 RECT ( 20000 832760 ) ( 2020000 833380 ) ;
- LAYER Metal5 RECT ( 20000 834860 ) ( 2020000 835480 ) ;
- LAYER Metal5 RECT ( 20000 836960 ) ( 2020000 837580 ) ;
- LAYER Metal5 RECT ( 20000 839060 ) ( 2020000 839680 ) ;
- LAYER Metal5 RECT ( 20000 841160 ) ( 2020000 841780 ) ;
- LAYER Metal5 RECT ( 20000 843260 ) ( 2020000 843880 ) ;
- LAYER Metal5 RECT ( 20000 845360 ) ( 2020000 845980 ) ;
- LAYER Metal5 RECT ( 20000 847460 ) ( 2020000 848080 ) ;
- LAYER Metal5 RECT ( 20000 849560 ) ( 2020000 850180 ) ;
- LAYER Metal5 RECT ( 20000 851660 ) ( 2020000 852280 ) ;
- LAYER Metal5 RECT ( 20000 853760 ) ( 2020000 854380 ) ;
- LAYER Metal5 RECT ( 20000 855860 ) ( 2020000 856480 ) ;
- LAYER Metal5 RECT ( 20000 857960 ) ( 2020000 858580 ) ;
- LAYER Metal5 RECT ( 20000 860060 ) ( 2020000 860680 ) ;
- LAYER Metal5 RECT ( 20000 862160 ) ( 2020000 862780 ) ;
- LAYER Metal5 RECT ( 20000 864260 ) ( 2020000 864880 ) ;
- LAYER Metal5 RECT ( 20000 866360 ) ( 2020000 866980 ) ;
- LAYER Metal5 RECT ( 20000 868460 ) ( 2020000 869080 ) ;
- LAYER Metal5 RECT ( 20000 870560 ) ( 2020000 871180 ) ;
- LAYER Metal5 RECT ( 20000 872660 ) ( 2020000 873280 ) ;
- LAYER Metal5 RECT ( 20000 874760 ) ( 2020000 875380 ) ;
- LAYER Metal5 RECT ( 20000 876860 ) ( 2020000 877480 ) ;
- LAYER Metal5 RECT ( 20000 878960 ) ( 2020000 879580 ) ;
- LAYER Metal5 RECT ( 20000 881060 ) ( 2020000 881680 ) ;
- LAYER Metal5 RECT ( 20000 883160 ) ( 2020000 883780 ) ;
- LAYER Metal5 RECT ( 20000 885260 ) ( 2020000 885880 ) ;
- LAYER Metal5 RECT ( 20000 887360 ) ( 2020000 887980 ) ;
- LAYER Metal5 RECT ( 20000 889460 ) ( 2020000 890080 ) ;
- LAYER Metal5 RECT ( 20000 891560 ) ( 2020000 892180 ) ;
- LAYER Metal5 RECT ( 20000 893660 ) ( 2020000 894280 ) ;
- LAYER Metal5 RECT ( 20000 895760 ) ( 2020000 896380 ) ;
- LAYER Metal5 RECT ( 20000 897860 ) ( 2020000 898480 ) ;
- LAYER Metal5 RECT ( 20000 899960 ) ( 2020000 900580 ) ;
- LAYER Metal5 RECT ( 20000 902060 ) ( 2020000 902680 ) ;
- LAYER Metal5 RECT ( 20000 904160 ) ( 2020000 904780 ) ;
- LAYER Metal5 RECT ( 20000 906260 ) ( 2020000 906880 ) ;
- LAYER Metal5 RECT ( 20000 908360 ) ( 2020000 908980 ) ;
- LAYER Metal5 RECT ( 20000 910460 ) ( 2020000 911080 ) ;
- LAYER Metal5 RECT ( 20000 912560 ) ( 2020000 913180 ) ;
- LAYER Metal5 RECT ( 20000 914660 ) ( 2020000 915280 ) ;
- LAYER Metal5 RECT ( 20000 916760 ) ( 2020000 917380 ) ;
- LAYER Metal5 RECT ( 20000 918860 ) ( 2020000 919480 ) ;
- LAYER Metal5 RECT ( 20000 920960 ) ( 2020000 921580 ) ;
- LAYER Metal5 RECT ( 20000 923060 ) ( 2020000 923680 ) ;
- LAYER Metal5 RECT ( 20000 925160 ) ( 2020000 925780 ) ;
- LAYER Metal5 RECT ( 20000 927260 ) ( 2020000 927880 ) ;
- LAYER Metal5 RECT ( 20000 929360 ) ( 2020000 929980 ) ;
- LAYER Metal5 RECT ( 20000 931460 ) ( 2020000 932080 ) ;
- LAYER Metal5 RECT ( 20000 933560 ) ( 2020000 934180 ) ;
- LAYER Metal5 RECT ( 20000 935660 ) ( 2020000 936280 ) ;
- LAYER Metal5 RECT ( 20000 937760 ) ( 2020000 938380 ) ;
- LAYER Metal5 RECT ( 20000 939860 ) ( 2020000 940480 ) ;
- LAYER Metal5 RECT ( 20000 941960 ) ( 2020000 942580 ) ;
- LAYER Metal5 RECT ( 20000 944060 ) ( 2020000 944680 ) ;
- LAYER Metal5 RECT ( 20000 946160 ) ( 2020000 946780 ) ;
- LAYER Metal5 RECT ( 20000 948260 ) ( 2020000 948880 ) ;
- LAYER Metal5 RECT ( 20000 950360 ) ( 2020000 950980 ) ;
- LAYER Metal5 RECT ( 20000 952460 ) ( 2020000 953080 ) ;
- LAYER Metal5 RECT ( 20000 954560 ) ( 2020000 955180 ) ;
- LAYER Metal5 RECT ( 20000 956660 ) ( 2020000 957280 ) ;
- LAYER Metal5 RECT ( 20000 958760 ) ( 2020000 959380 ) ;
- LAYER Metal5 RECT ( 20000 960860 ) ( 2020000 961480 ) ;
- LAYER Metal5 RECT ( 20000 962960 ) ( 2020000 963580 ) ;
- LAYER Metal5 RECT ( 20000 965060 ) ( 2020000 965680 ) ;
- LAYER Metal5 RECT ( 20000 967160 ) ( 2020000 967780 ) ;
- LAYER Metal5 RECT ( 20000 969260 ) ( 2020000 969880 ) ;
- LAYER Metal5 RECT ( 20000 971360 ) ( 2020000 971980 ) ;
- LAYER Metal5 RECT ( 20000 973460 ) ( 2020000 974080 ) ;
- LAYER Metal5 RECT ( 20000 975560 ) ( 2020000 976180 ) ;
- LAYER Metal5 RECT ( 20000 977660 ) ( 2020000 978280 ) ;
- LAYER Metal5 RECT ( 20000 979760 ) ( 2020000 980380 ) ;
- LAYER Metal5 RECT ( 20000 981860 ) ( 2020000 982480 ) ;
- LAYER Metal5 RECT ( 20000 983960 ) ( 2020000 984580 ) ;
- LAYER Metal5 RECT ( 20000 986060 ) ( 2020000 986680 ) ;
- LAYER Metal5 RECT ( 20000 988160 ) ( 2020000 988780 ) ;
- LAYER Metal5 RECT ( 20000 990260 ) ( 2020000 990880 ) ;
- LAYER Metal5 RECT ( 20000 992360 ) ( 2020000 992980 ) ;
- LAYER Metal5 RECT ( 20000 994460 ) ( 2020000 995080 ) ;
- LAYER Metal5 RECT ( 20000 996560 ) ( 2020000 997180 ) ;
- LAYER Metal5 RECT ( 20000 998660 ) ( 2020000 999280 ) ;
- LAYER Metal5 RECT ( 20000 1000760 ) ( 2020000 1001380 ) ;
- LAYER Metal5 RECT ( 20000 1002860 ) ( 2020000 1003480 ) ;
- LAYER Metal5 RECT ( 20000 1004960 ) ( 2020000 1005580 ) ;
- LAYER Metal5 RECT ( 20000 1007060 ) ( 2020000 1007680 ) ;
- LAYER Metal5 RECT ( 20000 1009160 ) ( 2020000 1009780 ) ;
- LAYER Metal5 RECT ( 20000 1011260 ) ( 2020000 1011880 ) ;
- LAYER Metal5 RECT ( 20000 1013360 ) ( 2020000 1013980 ) ;
- LAYER Metal5 RECT ( 20000 1015460 ) ( 2020000 1016080 ) ;
- LAYER Metal5 RECT ( 20000 1017560 ) ( 2020000 1018180 ) ;
- LAYER Metal5 RECT ( 20000 1019660 ) ( 2020000 1020280 ) ;
- LAYER Metal5 RECT ( 20000 1021760 ) ( 2020000 1022380 ) ;
- LAYER Metal5 RECT ( 20000 1023860 ) ( 2020000 1024480 ) ;
- LAYER Metal5 RECT ( 20000 1025960 ) ( 2020000 1026580 ) ;
- LAYER Metal5 RECT ( 20000 1028060 ) ( 2020000 1028680 ) ;
- LAYER Metal5 RECT ( 20000 1030160 ) ( 2020000 1030780 ) ;
- LAYER Metal5 RECT ( 20000 1032260 ) ( 2020000 1032880 ) ;
- LAYER Metal5 RECT ( 20000 1034360 ) ( 2020000 1034980 ) ;
- LAYER Metal5 RECT ( 20000 1036460 ) ( 2020000 1037080 ) ;
- LAYER Metal5 RECT ( 20000 1038560 ) ( 2020000 1039180 ) ;
- LAYER Metal5 RECT ( 20000 1040660 ) ( 2020000 1041280 ) ;
- LAYER Metal5 RECT ( 20000 1042760 ) ( 2020000 1043380 ) ;
- LAYER Metal5 RECT ( 20000 1044860 ) ( 2020000 1045480 ) ;
- LAYER Metal5 RECT ( 20000 1046960 ) ( 2020000 1047580 ) ;
- LAYER Metal5 RECT ( 20000 1049060 ) ( 2020000 1049680 ) ;
- LAYER Metal5 RECT ( 20000 1051160 ) ( 2020000 1051780 ) ;
- LAYER Metal5 RECT ( 20000 1053260 ) ( 2020000 1053880 ) ;
- LAYER Metal5 RECT ( 20000 1055360 ) ( 2020000 1055980 ) ;
- LAYER Metal5 RECT ( 20000 1057460 ) ( 2020000 1058080 ) ;
- LAYER Metal5 RECT ( 20000 1059560 ) ( 2020000 1060180 ) ;
- LAYER Metal5 RECT ( 20000 1061660 ) ( 2020000 1062280 ) ;
- LAYER Metal5 RECT ( 20000 1063760 ) ( 2020000 1064380 ) ;
- LAYER Metal5 RECT ( 20000 1065860 ) ( 2020000 1066480 ) ;
- LAYER Metal5 RECT ( 20000 1067960 ) ( 2020000 1068580 ) ;
- LAYER Metal5 RECT ( 20000 1070060 ) ( 2020000 1070680 ) ;
- LAYER Metal5 RECT ( 20000 1072160 ) ( 2020000 1072780 ) ;
- LAYER Metal5 RECT ( 20000 1074260 ) ( 2020000 1074880 ) ;
- LAYER Metal5 RECT ( 20000 1076360 ) ( 2020000 1076980 ) ;
- LAYER Metal5 RECT ( 20000 1078460 ) ( 2020000 1079080 ) ;
- LAYER Metal5 RECT ( 20000 1080560 ) ( 2020000 1081180 ) ;
- LAYER Metal5 RECT ( 20000 1082660 ) ( 2020000 1083280 ) ;
- LAYER Metal5 RECT ( 20000 1084760 ) ( 2020000 1085380 ) ;
- LAYER Metal5 RECT ( 20000 1086860 ) ( 2020000 1087480 ) ;
- LAYER Metal5 RECT ( 20000 1088960 ) ( 2020000 1089580 ) ;
- LAYER Metal5 RECT ( 20000 1091060 ) ( 2020000 1091680 ) ;
- LAYER Metal5 RECT ( 20000 1093160 ) ( 2020000 1093780 ) ;
- LAYER Metal5 RECT ( 20000 1095260 ) ( 2020000 1095880 ) ;
- LAYER Metal5 RECT ( 20000 1097360 ) ( 2020000 1097980 ) ;
- LAYER Metal5 RECT ( 20000 1099460 ) ( 2020000 1100080 ) ;
- LAYER Metal5 RECT ( 20000 1101560 ) ( 2020000 1102180 ) ;
- LAYER Metal5 RECT ( 20000 1103660 ) ( 2020000 1104280 ) ;
- LAYER Metal5 RECT ( 20000 1105760 ) ( 2020000 1106380 ) ;
- LAYER Metal5 RECT ( 20000 1107860 ) ( 2020000 1108480 ) ;
- LAYER Metal5 RECT ( 20000 1109960 ) ( 2020000 1110580 ) ;
- LAYER Metal5 RECT ( 20000 1112060 ) ( 2020000 1112680 ) ;
- LAYER Metal5 RECT ( 20000 1114160 ) ( 2020000 1114780 ) ;
- LAYER Metal5 RECT ( 20000 1116260 ) ( 2020000 1116880 ) ;
- LAYER Metal5 RECT ( 20000 1118360 ) ( 2020000 1118980 ) ;
- LAYER Metal5 RECT ( 20000 1120460 ) ( 2020000 1121080 ) ;
- LAYER Metal5 RECT ( 20000 1122560 ) ( 2020000 1123180 ) ;
- LAYER Metal5 RECT ( 20000 1124660 ) ( 2020000 1125280 ) ;
- LAYER Metal5 RECT ( 20000 1126760 ) ( 2020000 1127380 ) ;
- LAYER Metal5 RECT ( 20000 1128860 ) ( 2020000 1129480 ) ;
- LAYER Metal5 RECT ( 20000 1130960 ) ( 2020000 1131580 ) ;
- LAYER Metal5 RECT ( 20000 1133060 ) ( 2020000 1133680 ) ;
- LAYER Metal5 RECT ( 20000 1135160 ) ( 2020000 1135780 ) ;
- LAYER Metal5 RECT ( 20000 1137260 ) ( 2020000 1137880 ) ;
- LAYER Metal5 RECT ( 20000 1139360 ) ( 2020000 1139980 ) ;
- LAYER Metal5 RECT ( 20000 1141460 ) ( 2020000 1142080 ) ;
- LAYER Metal5 RECT ( 20000 1143560 ) ( 2020000 1144180 ) ;
- LAYER Metal5 RECT ( 20000 1145660 ) ( 2020000 1146280 ) ;
- LAYER Metal5 RECT ( 20000 1147760 ) ( 2020000 1148380 ) ;
- LAYER Metal5 RECT ( 20000 1149860 ) ( 2020000 1150480 ) ;
- LAYER Metal5 RECT ( 20000 1151960 ) ( 2020000 1152580 ) ;
- LAYER Metal5 RECT ( 20000 1154060 ) ( 2020000 1154680 ) ;
- LAYER Metal5 RECT ( 20000 1156160 ) ( 2020000 1156780 ) ;
- LAYER Metal5 RECT ( 20000 1158260 ) ( 2020000 1158880 ) ;
- LAYER Metal5 RECT ( 20000 1160360 ) ( 2020000 1160980 ) ;
- LAYER Metal5 RECT ( 20000 1162460 ) ( 2020000 1163080 ) ;
- LAYER Metal5 RECT ( 20000 1164560 ) ( 2020000 1165180 ) ;
- LAYER Metal5 RECT ( 20000 1166660 ) ( 2020000 1167280 ) ;
- LAYER Metal5 RECT ( 20000 1168760 ) ( 2020000 1169380 ) ;
- LAYER Metal5 RECT ( 20000 1170860 ) ( 2020000 1171480 ) ;
- LAYER Metal5 RECT ( 20000 1172960 ) ( 2020000 1173580 ) ;
- LAYER Metal5 RECT ( 20000 1175060 ) ( 2020000 1175680 ) ;
- LAYER Metal5 RECT ( 20000 1177160 ) ( 2020000 1177780 ) ;
- LAYER Metal5 RECT ( 20000 1179260 ) ( 2020000 1179880 ) ;
- LAYER Metal5 RECT ( 20000 1181360 ) ( 2020000 1181980 ) ;
- LAYER Metal5 RECT ( 20000 1183460 ) ( 2020000 1184080 ) ;
- LAYER Metal5 RECT ( 20000 1185560 ) ( 2020000 1186180 ) ;
- LAYER Metal5 RECT ( 20000 1187660 ) ( 2020000 1188280 ) ;
- LAYER Metal5 RECT ( 20000 1189760 ) ( 2020000 1190380 ) ;
- LAYER Metal5 RECT ( 20000 1191860 ) ( 2020000 1192480 ) ;
- LAYER Metal5 RECT ( 20000 1193960 ) ( 2020000 1194580 ) ;
- LAYER Metal5 RECT ( 20000 1196060 ) ( 2020000 1196680 ) ;
- LAYER Metal5 RECT ( 20000 1198160 ) ( 2020000 1198780 ) ;
- LAYER Metal5 RECT ( 20000 1200260 ) ( 2020000 1200880 ) ;
- LAYER Metal5 RECT ( 20000 1202360 ) ( 2020000 1202980 ) ;
- LAYER Metal5 RECT ( 20000 1204460 ) ( 2020000 1205080 ) ;
- LAYER Metal5 RECT ( 20000 1206560 ) ( 2020000 1207180 ) ;
- LAYER Metal5 RECT ( 20000 1208660 ) ( 2020000 1209280 ) ;
- LAYER Metal5 RECT ( 20000 1210760 ) ( 2020000 1211380 ) ;
- LAYER Metal5 RECT ( 20000 1212860 ) ( 2020000 1213480 ) ;
- LAYER Metal5 RECT ( 20000 1214960 ) ( 2020000 1215580 ) ;
- LAYER Metal5 RECT ( 20000 1217060 ) ( 2020000 1217680 ) ;
- LAYER Metal5 RECT ( 20000 1219160 ) ( 2020000 1219780 ) ;
- LAYER Metal5 RECT ( 20000 1221260 ) ( 2020000 1221880 ) ;
- LAYER Metal5 RECT ( 20000 1223360 ) ( 2020000 1223980 ) ;
- LAYER Metal5 RECT ( 20000 1225460 ) ( 2020000 1226080 ) ;
- LAYER Metal5 RECT ( 20000 1227560 ) ( 2020000 1228180 ) ;
- LAYER Metal5 RECT ( 20000 1229660 ) ( 2020000 1230280 ) ;
- LAYER Metal5 RECT ( 20000 1231760 ) ( 2020000 1232380 ) ;
- LAYER Metal5 RECT ( 20000 1233860 ) ( 2020000 1234480 ) ;
- LAYER Metal5 RECT ( 20000 1235960 ) ( 2020000 1236580 ) ;
- LAYER Metal5 RECT ( 20000 1238060 ) ( 2020000 1238680 ) ;
- LAYER Metal5 RECT ( 20000 1240160 ) ( 2020000 1240780 ) ;
- LAYER Metal5 RECT ( 20000 1242260 ) ( 2020000 1242880 ) ;
- LAYER Metal5 RECT ( 20000 1244360 ) ( 2020000 1244980 ) ;
- LAYER Metal5 RECT ( 20000 1246460 ) ( 2020000 1247080 ) ;
- LAYER Metal5 RECT ( 20000 1248560 ) ( 2020000 1249180 ) ;
- LAYER Metal5 RECT ( 20000 1250660 ) ( 2020000 1251280 ) ;
- LAYER Metal5 RECT ( 20000 1252760 ) ( 2020000 1253380 ) ;
- LAYER Metal5 RECT ( 20000 1254860 ) ( 2020000 1255480 ) ;
- LAYER Metal5 RECT ( 20000 1256960 ) ( 2020000 1257580 ) ;
- LAYER Metal5 RECT ( 20000 1259060 ) ( 2020000 1259680 ) ;
- LAYER Metal5 RECT ( 20000 1261160 ) ( 2020000 1261780 ) ;
- LAYER Metal5 RECT ( 20000 1263260 ) ( 2020000 1263880 ) ;
- LAYER Metal5 RECT ( 20000 1265360 ) ( 2020000 1265980 ) ;
- LAYER Metal5 RECT ( 20000 1267460 ) ( 2020000 1268080 ) ;
- LAYER Metal5 RECT ( 20000 1269560 ) ( 2020000 1270180 ) ;
- LAYER Metal5 RECT ( 20000 1271660 ) ( 2020000 1272280 ) ;
- LAYER Metal5 RECT ( 20000 1273760 ) ( 2020000 1274380 ) ;
- LAYER Metal5 RECT ( 20000 1275860 ) ( 2020000 1276480 ) ;
- LAYER Metal5 RECT ( 20000 1277960 ) ( 2020000 1278580 ) ;
- LAYER Metal5 RECT ( 20000 1280060 ) ( 2020000 1280680 ) ;
- LAYER Metal5 RECT ( 20000 1282160 ) ( 2020000 1282780 ) ;
- LAYER Metal5 RECT ( 20000 1284260 ) ( 2020000 1284880 ) ;
- LAYER Metal5 RECT ( 20000 1286360 ) ( 2020000 1286980 ) ;
- LAYER Metal5 RECT ( 20000 1288460 ) ( 2020000 1289080 ) ;
- LAYER Metal5 RECT ( 20000 1290560 ) ( 2020000 1291180 ) ;
- LAYER Metal5 RECT ( 20000 1292660 ) ( 2020000 1293280 ) ;
- LAYER Metal5 RECT ( 20000 1294760 ) ( 2020000 1295380 ) ;
- LAYER Metal5 RECT ( 20000 1296860 ) ( 2020000 1297480 ) ;
- LAYER Metal5 RECT ( 20000 1298960 ) ( 2020000 1299580 ) ;
- LAYER Metal5 RECT ( 20000 1301060 ) ( 2020000 1301680 ) ;
- LAYER Metal5 RECT ( 20000 1303160 ) ( 2020000 1303780 ) ;
- LAYER Metal5 RECT ( 20000 1305260 ) ( 2020000 1305880 ) ;
- LAYER Metal5 RECT ( 20000 1307360 ) ( 2020000 1307980 ) ;
- LAYER Metal5 RECT ( 20000 1309460 ) ( 2020000 1310080 ) ;
- LAYER Metal5 RECT ( 20000 1311560 ) ( 2020000 1312180 ) ;
- LAYER Metal5 RECT ( 20000 1313660 ) ( 2020000 1314280 ) ;
- LAYER Metal5 RECT ( 20000 1315760 ) ( 2020000 1316380 ) ;
- LAYER Metal5 RECT ( 20000 1317860 ) ( 2020000 1318480 ) ;
- LAYER Metal5 RECT ( 20000 1319960 ) ( 2020000 1320580 ) ;
- LAYER Metal5 RECT ( 20000 1322060 ) ( 2020000 1322680 ) ;
- LAYER Metal5 RECT ( 20000 1324160 ) ( 2020000 1324780 ) ;
- LAYER Metal5 RECT ( 20000 1326260 ) ( 2020000 1326880 ) ;
- LAYER Metal5 RECT ( 20000 1328360 ) ( 2020000 1328980 ) ;
- LAYER Metal5 RECT ( 20000 1330460 ) ( 2020000 1331080 ) ;
- LAYER Metal5 RECT ( 20000 1332560 ) ( 2020000 1333180 ) ;
- LAYER Metal5 RECT ( 20000 1334660 ) ( 2020000 1335280 ) ;
- LAYER Metal5 RECT ( 20000 1336760 ) ( 2020000 1337380 ) ;
- LAYER Metal5 RECT ( 20000 1338860 ) ( 2020000 1339480 ) ;
END BLOCKAGES
NETS 20 ;
- clk ( PIN clk ) ( clk_buf A ) ;
- clk_tree ( clk_buf X ) ( u_core.r0_reg CLK ) ( u_core.r1_reg CLK ) ( u_core.r2_reg CLK ) ( u_core.r3_reg CLK ) ( u_core.r4_reg CLK ) ( u_core.r5_reg CLK ) ( u_core.r6_reg CLK ) ( u_core.r7_reg CLK ) ( u_core.r8_reg CLK ) ( u_core.r9_reg CLK ) ;
- c0_0 ( PIN scan_in[0] ) ( u_core.r0_reg SCD ) ;
- scan_out[0] ( u_core.r0_reg Q ) ( PIN scan_out[0] ) ;
- c1_0 ( PIN scan_in[1] ) ( u_core.r1_reg SCD ) ;
- scan_out[1] ( u_core.r1_reg Q ) ( PIN scan_out[1] ) ;
- c2_0 ( PIN scan_in[2] ) ( u_core.r2_reg SCD ) ;
- scan_out[2] ( u_core.r2_reg Q ) ( PIN scan_out[2] ) ;
- c3_0 ( PIN scan_in[3] ) ( u_core.r3_reg SCD ) ;
- scan_out[3] ( u_core.r3_reg Q ) ( PIN scan_out[3] ) ;
- c4_0 ( PIN scan_in[4] ) ( u_core.r4_reg SCD ) ;
- scan_out[4] ( u_core.r4_reg Q ) ( PIN scan_out[4] ) ;
- c5_0 ( PIN scan_in[5] ) ( u_core.r5_reg SCD ) ;
- scan_out[5] ( u_core.r5_reg Q ) ( PIN scan_out[5] ) ;
- c6_0 ( PIN scan_in[6] ) ( u_core.r6_reg SCD ) ;
- scan_out[6] ( u_core.r6_reg Q ) ( PIN scan_out[6] ) ;
- c7_0 ( PIN scan_in[7] ) ( u_core.r7_reg SCD ) ;
- c7_1 ( u_core.r7_reg Q ) ( u_core.r8_reg SCD ) ;
- c7_2 ( u_core.r8_reg Q ) ( u_core.r9_reg SCD ) ;
- scan_out[7] ( u_core.r9_reg Q ) ( PIN scan_out[7] ) + ROUTED TopMetal1 ( 1000000 500000 ) ( 1100000 500000 ) ;
END NETS
END DESIGN
