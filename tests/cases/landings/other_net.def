# The passing case with a short VSS wire on M7 across the lower west VDD pin shape of u_pipe1
# (43.0 to 43.544 by 32.0 to 32.288 um).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kaval_smj ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
COMPONENTS 5 ;
    - u_pipe0 smj_pipe + FIXED ( 10000 30000 ) N ;
    - u_pipe1 smj_pipe + FIXED ( 40000 30000 ) N ;
    - u_pipe2 smj_pipe + FIXED ( 10000 5000 ) FS ;
    - u_pipe3 smj_pipe
      + SOURCE NETLIST + FIXED ( 40000 5000 ) FS ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 13272 6000 ) ( 13272 41000 )
      NEW M7 544 + SHAPE STRIPE ( 24072 6000 ) ( * 41000 )
      NEW M7 544 + SHAPE STRIPE ( 54072 6000 0 ) ( 54072 38000 1000 )
      NEW M6 288 + SHAPE STRIPE ( 2000 32144 ) ( 78000 32144 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 45000 ) ( 78000 45000 )
      NEW M7 0 + SHAPE STRIPE ( 13272 45000 ) via7_8_544_1600_14_5_114_114
      NEW M6 0 + SHAPE STRIPE ( 13272 32144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 13272 38144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 13272 14856 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 13272 8856 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24072 32144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24072 38144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24072 14856 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24072 8856 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 43272 32144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 43272 38144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 43272 14856 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 43272 8856 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 54072 32144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 54072 38144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 54072 14856 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 54072 8856 ) via6_7_544_288_4_7_78_78
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 1080 ) ( 79000 1080 )
      + RECT M7 ( 43000 6000 ) ( 43544 41000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 14136 6000 ) ( 14136 41000 )
      NEW M7 544 + SHAPE STRIPE ( 24936 6000 ) ( 24936 41000 )
      NEW M7 544 + SHAPE STRIPE ( 44136 6000 ) ( 44136 41000 )
      NEW M7 544 + SHAPE STRIPE ( 54936 6000 ) ( 54936 41000 )
      NEW M6 0 + SHAPE STRIPE ( 14136 35144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 14136 11856 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24936 35144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24936 11856 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 44136 35144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 44136 11856 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 54936 35144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 54936 11856 ) via6_7_544_288_4_7_78_78
      NEW M7 200 + SHAPE STRIPE ( 43400 31000 ) ( 43400 33000 )
      NEW M5 0 + SHAPE STRIPE ( 1060 35144 ) via5_6_120_288_1_2_58_322
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 0 ) ( 79000 0 ) ;
END SPECIALNETS
END DESIGN
