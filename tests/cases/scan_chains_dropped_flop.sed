# Leave one flop of the ordering partition's chain 1 out of the report
/^flop reissue_data\\\[138\\\]\$_DFFE_PP_ /d
