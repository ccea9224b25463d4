# An M6 wire of a held net ends 64 nm further east
s/^\( *NEW M6 ( 228012 249552 ) ( \)251964 \* )/\1252028 * )/
