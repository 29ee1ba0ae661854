VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lionfish_cac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_ram_0 fakeregfile_128x64 + FIXED ( 5000 5000 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 270 ) FS ;
    - u_buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_buffer_1 BUFx4_ASAP7_75t_SL + PLACED ( 3000 270 ) FS ;
END COMPONENTS
END DESIGN
