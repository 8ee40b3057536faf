VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cashel_sfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 60000 ) ;
ROW ROW_0 tiny 2000 2000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_1 tiny 2000 3000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_2 tiny 2000 4000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_3 tiny 2000 5000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_4 tiny 2000 6000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_5 tiny 2000 7000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_6 tiny 2000 8000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_7 tiny 2000 9000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_8 tiny 2000 10000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_9 tiny 2000 11000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_10 tiny 2000 12000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_11 tiny 2000 13000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_12 tiny 2000 14000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_13 tiny 2000 15000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_14 tiny 2000 16000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_15 tiny 2000 17000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_16 tiny 2000 18000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_17 tiny 2000 19000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_18 tiny 2000 20000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_19 tiny 2000 21000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_20 tiny 2000 22000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_21 tiny 2000 23000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_22 tiny 2000 24000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_23 tiny 2000 25000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_24 tiny 2000 26000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_25 tiny 2000 27000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_26 tiny 2000 28000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_27 tiny 2000 29000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_28 tiny 2000 30000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_29 tiny 2000 31000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_30 tiny 2000 32000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_31 tiny 2000 33000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_32 tiny 2000 34000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_33 tiny 2000 35000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_34 tiny 2000 36000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_35 tiny 2000 37000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_36 tiny 2000 38000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_37 tiny 2000 39000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_38 tiny 2000 40000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_39 tiny 2000 41000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_40 tiny 2000 42000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_41 tiny 2000 43000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_42 tiny 2000 44000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_43 tiny 2000 45000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_44 tiny 2000 46000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_45 tiny 2000 47000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_46 tiny 2000 48000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_47 tiny 2000 49000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_48 tiny 2000 50000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_49 tiny 2000 51000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_50 tiny 2000 52000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_51 tiny 2000 53000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_52 tiny 2000 54000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_53 tiny 2000 55000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_54 tiny 2000 56000 N DO 126 BY 1 STEP 1000 0 ;
ROW ROW_55 tiny 2000 57000 N DO 126 BY 1 STEP 1000 0 ;
COMPONENTS 182 ;
    - u_tile0 sfu_tile + FIXED ( 26000 33000 ) N ;
    - u_tile1 sfu_tile + FIXED ( 48000 33000 ) N ;
    - u_tile2 sfu_tile + FIXED ( 70000 33000 ) N ;
    - u_tile3 sfu_tile + FIXED ( 92000 33000 ) N ;
    - u_tile4 sfu_tile + FIXED ( 26000 2000 ) FS ;
    - u_tile5 sfu_tile + FIXED ( 48000 2000 ) FS ;
    - u_tile6 sfu_tile + FIXED ( 70000 2000 ) FS ;
    - u_tile7 sfu_tile + FIXED ( 92000 2000 ) FS ;
    - u_rowbuf0.u_macro fakeram_256x128 + FIXED ( 2000 33000 ) FN ;
    - u_rowbuf1.u_macro fakeram_256x128 + FIXED ( 2000 2000 ) FN ;
    - u_rowbuf2.u_macro fakeram_256x128 + FIXED ( 12000 33000 ) FN ;
    - u_coef.u_macro fakeram7_128x64 + FIXED ( 12000 2000 ) FN ;
    - u_gamma.u_macro fakeram_256x128 + FIXED ( 122000 33000 ) N ;
    - u_beta.u_macro fakeram_256x128 + FIXED ( 122000 2000 ) N ;
    - u_logic.cell0 CELL_TINY + PLACED ( 3000 28000 ) N ;
    - u_logic.cell1 CELL_TINY + PLACED ( 8000 28000 ) N ;
    - u_logic.cell2 CELL_TINY + PLACED ( 13000 28000 ) N ;
    - u_logic.cell3 CELL_TINY + PLACED ( 18000 28000 ) N ;
    - u_logic.cell4 CELL_TINY + PLACED ( 23000 28000 ) N ;
    - u_logic.cell5 CELL_TINY + PLACED ( 28000 28000 ) N ;
    - u_logic.cell6 CELL_TINY + PLACED ( 33000 28000 ) N ;
    - u_logic.cell7 CELL_TINY + PLACED ( 38000 28000 ) N ;
    - u_logic.cell8 CELL_TINY + PLACED ( 43000 28000 ) N ;
    - u_logic.cell9 CELL_TINY + PLACED ( 48000 28000 ) N ;
    - u_logic.cell10 CELL_TINY + PLACED ( 53000 28000 ) N ;
    - u_logic.cell11 CELL_TINY + PLACED ( 58000 28000 ) N ;
    - u_logic.cell12 CELL_TINY + PLACED ( 63000 28000 ) N ;
    - u_logic.cell13 CELL_TINY + PLACED ( 68000 28000 ) N ;
    - u_logic.cell14 CELL_TINY + PLACED ( 73000 28000 ) N ;
    - u_logic.cell15 CELL_TINY + PLACED ( 78000 28000 ) N ;
    - u_logic.cell16 CELL_TINY + PLACED ( 83000 28000 ) N ;
    - u_logic.cell17 CELL_TINY + PLACED ( 88000 28000 ) N ;
    - u_logic.cell18 CELL_TINY + PLACED ( 93000 28000 ) N ;
    - u_logic.cell19 CELL_TINY + PLACED ( 98000 28000 ) N ;
    - u_logic.cell20 CELL_TINY + PLACED ( 103000 28000 ) N ;
    - u_logic.cell21 CELL_TINY + PLACED ( 108000 28000 ) N ;
    - u_logic.cell22 CELL_TINY + PLACED ( 113000 28000 ) N ;
    - u_logic.cell23 CELL_TINY + PLACED ( 118000 28000 ) N ;
    - u_logic.cell24 CELL_TINY + PLACED ( 3000 29000 ) N ;
    - u_logic.cell25 CELL_TINY + PLACED ( 8000 29000 ) N ;
    - u_logic.cell26 CELL_TINY + PLACED ( 13000 29000 ) N ;
    - u_logic.cell27 CELL_TINY + PLACED ( 18000 29000 ) N ;
    - u_logic.cell28 CELL_TINY + PLACED ( 23000 29000 ) N ;
    - u_logic.cell29 CELL_TINY + PLACED ( 28000 29000 ) N ;
    - u_logic.cell30 CELL_TINY + PLACED ( 33000 29000 ) N ;
    - u_logic.cell31 CELL_TINY + PLACED ( 38000 29000 ) N ;
    - u_logic.cell32 CELL_TINY + PLACED ( 43000 29000 ) N ;
    - u_logic.cell33 CELL_TINY + PLACED ( 48000 29000 ) N ;
    - u_logic.cell34 CELL_TINY + PLACED ( 53000 29000 ) N ;
    - u_logic.cell35 CELL_TINY + PLACED ( 58000 29000 ) N ;
    - u_logic.cell36 CELL_TINY + PLACED ( 63000 29000 ) N ;
    - u_logic.cell37 CELL_TINY + PLACED ( 68000 29000 ) N ;
    - u_logic.cell38 CELL_TINY + PLACED ( 73000 29000 ) N ;
    - u_logic.cell39 CELL_TINY + PLACED ( 78000 29000 ) N ;
    - u_logic.cell40 CELL_TINY + PLACED ( 83000 29000 ) N ;
    - u_logic.cell41 CELL_TINY + PLACED ( 88000 29000 ) N ;
    - u_logic.cell42 CELL_TINY + PLACED ( 93000 29000 ) N ;
    - u_logic.cell43 CELL_TINY + PLACED ( 98000 29000 ) N ;
    - u_logic.cell44 CELL_TINY + PLACED ( 103000 29000 ) N ;
    - u_logic.cell45 CELL_TINY + PLACED ( 108000 29000 ) N ;
    - u_logic.cell46 CELL_TINY + PLACED ( 113000 29000 ) N ;
    - u_logic.cell47 CELL_TINY + PLACED ( 118000 29000 ) N ;
    - u_logic.cell48 CELL_TINY + PLACED ( 3000 30000 ) N ;
    - u_logic.cell49 CELL_TINY + PLACED ( 8000 30000 ) N ;
    - u_logic.cell50 CELL_TINY + PLACED ( 13000 30000 ) N ;
    - u_logic.cell51 CELL_TINY + PLACED ( 18000 30000 ) N ;
    - u_logic.cell52 CELL_TINY + PLACED ( 23000 30000 ) N ;
    - u_logic.cell53 CELL_TINY + PLACED ( 28000 30000 ) N ;
    - u_logic.cell54 CELL_TINY + PLACED ( 33000 30000 ) N ;
    - u_logic.cell55 CELL_TINY + PLACED ( 38000 30000 ) N ;
    - u_logic.cell56 CELL_TINY + PLACED ( 43000 30000 ) N ;
    - u_logic.cell57 CELL_TINY + PLACED ( 48000 30000 ) N ;
    - u_logic.cell58 CELL_TINY + PLACED ( 53000 30000 ) N ;
    - u_logic.cell59 CELL_TINY + PLACED ( 58000 30000 ) N ;
    - u_logic.cell60 CELL_TINY + PLACED ( 63000 30000 ) N ;
    - u_logic.cell61 CELL_TINY + PLACED ( 68000 30000 ) N ;
    - u_logic.cell62 CELL_TINY + PLACED ( 73000 30000 ) N ;
    - u_logic.cell63 CELL_TINY + PLACED ( 78000 30000 ) N ;
    - u_logic.cell64 CELL_TINY + PLACED ( 83000 30000 ) N ;
    - u_logic.cell65 CELL_TINY + PLACED ( 88000 30000 ) N ;
    - u_logic.cell66 CELL_TINY + PLACED ( 93000 30000 ) N ;
    - u_logic.cell67 CELL_TINY + PLACED ( 98000 30000 ) N ;
    - u_logic.cell68 CELL_TINY + PLACED ( 103000 30000 ) N ;
    - u_logic.cell69 CELL_TINY + PLACED ( 108000 30000 ) N ;
    - u_logic.cell70 CELL_TINY + PLACED ( 113000 30000 ) N ;
    - u_logic.cell71 CELL_TINY + PLACED ( 118000 30000 ) N ;
    - u_logic.cell72 CELL_TINY + PLACED ( 3000 31000 ) N ;
    - u_logic.cell73 CELL_TINY + PLACED ( 8000 31000 ) N ;
    - u_logic.cell74 CELL_TINY + PLACED ( 13000 31000 ) N ;
    - u_logic.cell75 CELL_TINY + PLACED ( 18000 31000 ) N ;
    - u_logic.cell76 CELL_TINY + PLACED ( 23000 31000 ) N ;
    - u_logic.cell77 CELL_TINY + PLACED ( 28000 31000 ) N ;
    - u_logic.cell78 CELL_TINY + PLACED ( 33000 31000 ) N ;
    - u_logic.cell79 CELL_TINY + PLACED ( 38000 31000 ) N ;
    - u_logic.cell80 CELL_TINY + PLACED ( 43000 31000 ) N ;
    - u_logic.cell81 CELL_TINY + PLACED ( 48000 31000 ) N ;
    - u_logic.cell82 CELL_TINY + PLACED ( 53000 31000 ) N ;
    - u_logic.cell83 CELL_TINY + PLACED ( 58000 31000 ) N ;
    - u_logic.cell84 CELL_TINY + PLACED ( 63000 31000 ) N ;
    - u_logic.cell85 CELL_TINY + PLACED ( 68000 31000 ) N ;
    - u_logic.cell86 CELL_TINY + PLACED ( 73000 31000 ) N ;
    - u_logic.cell87 CELL_TINY + PLACED ( 78000 31000 ) N ;
    - u_logic.cell88 CELL_TINY + PLACED ( 83000 31000 ) N ;
    - u_logic.cell89 CELL_TINY + PLACED ( 88000 31000 ) N ;
    - u_logic.cell90 CELL_TINY + PLACED ( 93000 31000 ) N ;
    - u_logic.cell91 CELL_TINY + PLACED ( 98000 31000 ) N ;
    - u_logic.cell92 CELL_TINY + PLACED ( 103000 31000 ) N ;
    - u_logic.cell93 CELL_TINY + PLACED ( 108000 31000 ) N ;
    - u_logic.cell94 CELL_TINY + PLACED ( 113000 31000 ) N ;
    - u_logic.cell95 CELL_TINY + PLACED ( 118000 31000 ) N ;
    - u_logic.cell96 CELL_TINY + PLACED ( 3000 28000 ) N ;
    - u_logic.cell97 CELL_TINY + PLACED ( 8000 28000 ) N ;
    - u_logic.cell98 CELL_TINY + PLACED ( 13000 28000 ) N ;
    - u_logic.cell99 CELL_TINY + PLACED ( 18000 28000 ) N ;
    - u_logic.cell100 CELL_TINY + PLACED ( 23000 28000 ) N ;
    - u_logic.cell101 CELL_TINY + PLACED ( 28000 28000 ) N ;
    - u_logic.cell102 CELL_TINY + PLACED ( 33000 28000 ) N ;
    - u_logic.cell103 CELL_TINY + PLACED ( 38000 28000 ) N ;
    - u_logic.cell104 CELL_TINY + PLACED ( 43000 28000 ) N ;
    - u_logic.cell105 CELL_TINY + PLACED ( 48000 28000 ) N ;
    - u_logic.cell106 CELL_TINY + PLACED ( 53000 28000 ) N ;
    - u_logic.cell107 CELL_TINY + PLACED ( 58000 28000 ) N ;
    - u_logic.cell108 CELL_TINY + PLACED ( 63000 28000 ) N ;
    - u_logic.cell109 CELL_TINY + PLACED ( 68000 28000 ) N ;
    - u_logic.cell110 CELL_TINY + PLACED ( 73000 28000 ) N ;
    - u_logic.cell111 CELL_TINY + PLACED ( 78000 28000 ) N ;
    - u_logic.cell112 CELL_TINY + PLACED ( 83000 28000 ) N ;
    - u_logic.cell113 CELL_TINY + PLACED ( 88000 28000 ) N ;
    - u_logic.cell114 CELL_TINY + PLACED ( 93000 28000 ) N ;
    - u_logic.cell115 CELL_TINY + PLACED ( 98000 28000 ) N ;
    - u_logic.cell116 CELL_TINY + PLACED ( 103000 28000 ) N ;
    - u_logic.cell117 CELL_TINY + PLACED ( 108000 28000 ) N ;
    - u_logic.cell118 CELL_TINY + PLACED ( 113000 28000 ) N ;
    - u_logic.cell119 CELL_TINY + PLACED ( 118000 28000 ) N ;
    - u_logic.cell120 CELL_TINY + PLACED ( 3000 29000 ) N ;
    - u_logic.cell121 CELL_TINY + PLACED ( 8000 29000 ) N ;
    - u_logic.cell122 CELL_TINY + PLACED ( 13000 29000 ) N ;
    - u_logic.cell123 CELL_TINY + PLACED ( 18000 29000 ) N ;
    - u_logic.cell124 CELL_TINY + PLACED ( 23000 29000 ) N ;
    - u_logic.cell125 CELL_TINY + PLACED ( 28000 29000 ) N ;
    - u_logic.cell126 CELL_TINY + PLACED ( 33000 29000 ) N ;
    - u_logic.cell127 CELL_TINY + PLACED ( 38000 29000 ) N ;
    - u_logic.cell128 CELL_TINY + PLACED ( 43000 29000 ) N ;
    - u_logic.cell129 CELL_TINY + PLACED ( 48000 29000 ) N ;
    - u_logic.cell130 CELL_TINY + PLACED ( 53000 29000 ) N ;
    - u_logic.cell131 CELL_TINY + PLACED ( 58000 29000 ) N ;
    - u_logic.cell132 CELL_TINY + PLACED ( 63000 29000 ) N ;
    - u_logic.cell133 CELL_TINY + PLACED ( 68000 29000 ) N ;
    - u_logic.cell134 CELL_TINY + PLACED ( 73000 29000 ) N ;
    - u_logic.cell135 CELL_TINY + PLACED ( 78000 29000 ) N ;
    - u_logic.cell136 CELL_TINY + PLACED ( 83000 29000 ) N ;
    - u_logic.cell137 CELL_TINY + PLACED ( 88000 29000 ) N ;
    - u_logic.cell138 CELL_TINY + PLACED ( 93000 29000 ) N ;
    - u_logic.cell139 CELL_TINY + PLACED ( 98000 29000 ) N ;
    - u_logic.cell140 CELL_TINY + PLACED ( 103000 29000 ) N ;
    - u_logic.cell141 CELL_TINY + PLACED ( 108000 29000 ) N ;
    - u_logic.cell142 CELL_TINY + PLACED ( 113000 29000 ) N ;
    - u_logic.cell143 CELL_TINY + PLACED ( 118000 29000 ) N ;
    - u_logic.cell144 CELL_TINY + PLACED ( 3000 30000 ) N ;
    - u_logic.cell145 CELL_TINY + PLACED ( 8000 30000 ) N ;
    - u_logic.cell146 CELL_TINY + PLACED ( 13000 30000 ) N ;
    - u_logic.cell147 CELL_TINY + PLACED ( 18000 30000 ) N ;
    - u_logic.cell148 CELL_TINY + PLACED ( 23000 30000 ) N ;
    - u_logic.cell149 CELL_TINY + PLACED ( 28000 30000 ) N ;
    - u_logic.cell150 CELL_TINY + PLACED ( 33000 30000 ) N ;
    - u_logic.cell151 CELL_TINY + PLACED ( 38000 30000 ) N ;
    - u_logic.cell152 CELL_TINY + PLACED ( 43000 30000 ) N ;
    - u_logic.cell153 CELL_TINY + PLACED ( 48000 30000 ) N ;
    - u_logic.cell154 CELL_TINY + PLACED ( 53000 30000 ) N ;
    - u_logic.cell155 CELL_TINY + PLACED ( 58000 30000 ) N ;
    - u_logic.cell156 CELL_TINY + PLACED ( 63000 30000 ) N ;
    - u_logic.cell157 CELL_TINY + PLACED ( 68000 30000 ) N ;
    - u_logic.cell158 CELL_TINY + PLACED ( 73000 30000 ) N ;
    - u_logic.cell159 CELL_TINY + PLACED ( 78000 30000 ) N ;
    - u_logic.cell160 CELL_TINY + PLACED ( 83000 30000 ) N ;
    - u_logic.cell161 CELL_TINY + PLACED ( 88000 30000 ) N ;
    - u_logic.cell162 CELL_TINY + PLACED ( 93000 30000 ) N ;
    - u_logic.cell163 CELL_TINY + PLACED ( 98000 30000 ) N ;
    - u_logic.cell164 CELL_TINY + PLACED ( 103000 30000 ) N ;
    - u_logic.cell165 CELL_TINY + PLACED ( 108000 30000 ) N ;
    - u_logic.flop0 SDFHx1_TINY + PLACED ( 40000 29000 ) N ;
    - u_reset_sync.stage1 ASYNC_DFFHx2_TINY + PLACED ( 44000 29000 ) N ;
END COMPONENTS
PINS 12 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -100 ) ( 50 100 )
        + FIXED ( 50 30000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -100 ) ( 50 100 )
        + FIXED ( 50 28000 ) N ;
    - in_credit + NET in_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -100 ) ( 50 100 )
        + FIXED ( 50 26000 ) N ;
    - out_valid + NET out_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -100 ) ( 50 100 )
        + FIXED ( 139950 30000 ) N ;
    - out_credit + NET out_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -100 ) ( 50 100 )
        + FIXED ( 139950 28000 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -50 -100 ) ( 50 100 )
        + FIXED ( 10000 59900 ) N ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -50 -100 ) ( 50 100 )
        + FIXED ( 12000 59900 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -50 -100 ) ( 50 100 )
        + FIXED ( 14000 59900 ) N ;
    - rst_cfg_n + NET rst_cfg_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -50 -100 ) ( 50 100 )
        + FIXED ( 16000 59900 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -50 -100 ) ( 50 100 )
        + FIXED ( 60000 59900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -50 -100 ) ( 50 100 )
        + FIXED ( 62000 59900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -50 -100 ) ( 50 100 )
        + FIXED ( 64000 59900 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 8000 2000 ) ( 12000 27000 ) ;
END BLOCKAGES
END DESIGN
