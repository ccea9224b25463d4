# A held net takes the scan input of the next register, which the patch never names
s/^\(    - _00001_ ( _14932_ A ) ( u_ahb.ahb_hrdata\\\[0\\\]\$_SDFFE_PP0P_ QN )\) ( u_ahb.ahb_hrdata\\\[1\\\]\$_SDFFE_PP0P_ SI )/\1/
