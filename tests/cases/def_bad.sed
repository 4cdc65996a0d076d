# ============================================================================
# def_bad.sed: a pin, a macro and a grid strap moved by one grid step
# ============================================================================
# expect: pin issue_valid: moved
0,/FIXED ( 42 48348 ) N/s//FIXED ( 42 48564 ) N/
# expect: macro u_bank0.u_sram1.u_macro: moved
s/u_bank0.u_sram1.u_macro fakeram_256x64 + FIXED ( 42606 1080 ) S/u_bank0.u_sram1.u_macro fakeram_256x64 + FIXED ( 42822 1080 ) S/
# expect: grid ('VDD', 'M9 2000 + SHAPE STRIPE ( 342296 1071 ) ( 342296 161199 )'): added
0,/NEW M9 2000 + SHAPE STRIPE ( 342080 1071 ) ( 342080 161199 )/s//NEW M9 2000 + SHAPE STRIPE ( 342296 1071 ) ( 342296 161199 )/
