# Bad input for scripts/check_slvt.py: two of four cells are SLVT, 50% against the 28% limit
VERSION 5.8 ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
- u1 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u2 NOR2xp33_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- u3 INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- u4 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- u5 TAPCELL_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
