# Swap two neighbouring flops of the ordering partition's chain 0
s/\\rsp_data\[14\]\$_DFFE_PP_ /\\swap_placeholder /
s/\\rsp_data\[38\]\$_DFFE_PP_ /\\rsp_data[14]$_DFFE_PP_ /
s/\\swap_placeholder /\\rsp_data[38]$_DFFE_PP_ /
