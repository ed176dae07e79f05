# One spare XOR of group 07 taken out of the layout
/^ *- spare_g07_xor2_1 /d
