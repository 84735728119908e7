VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yambol_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 2 ;
    - IO_BOND_near_ring bondpad_70x70 + FIXED ( 45000 165000 ) N ;
    - u_inverter sg13g2_inv_1 + PLACED ( 200160 200340 ) N ;
END COMPONENTS
END DESIGN
