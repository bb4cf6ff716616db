# Hand-made test grid for scripts/check_current.py: one met4 and one met5
# strap on each supply, joined by one via4.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 1 ;
    - via5_6_1600_1600_1_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  ;
END VIAS
SPECIALNETS 2 ;
    - VPWR ( PIN VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 40000 ) ( 200000 40000 )
      NEW met4 1600 + SHAPE STRIPE ( 100000 0 ) ( 100000 100000 )
      NEW met4 0 + SHAPE STRIPE ( 100000 40000 ) via5_6_1600_1600_1_1_1600_1600 ;
    - VGND ( PIN VGND ) + USE GROUND
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 60000 ) ( 200000 60000 )
      NEW met4 1600 + SHAPE STRIPE ( 120000 0 ) ( 120000 100000 )
      NEW met4 0 + SHAPE STRIPE ( 120000 60000 ) via5_6_1600_1600_1_1_1600_1600 ;
END SPECIALNETS
END DESIGN
