VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
VIAS 5 ;
    - via1_2_6000_440_1_14_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 14  ;
    - via2_3_6000_440_1_14_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 14  ;
    - via3_4_6000_440_1_14_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 14  ;
    - via4_5_6000_440_1_14_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 14  ;
    - via5_6_6000_440_1_6_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 690 420  + ROWCOL 1 6  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 100000 7560 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 50000 0 ) ( 50000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 7560 ) via1_2_6000_440_1_14_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 7560 ) via2_3_6000_440_1_14_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 50000 7560 ) via3_4_6000_440_1_14_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 50000 7560 ) via4_5_6000_440_1_14_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 50000 7560 ) via5_6_6000_440_1_6_840_840 ;
END SPECIALNETS
END DESIGN
