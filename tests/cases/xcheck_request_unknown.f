// req_valid left undriven while both resets are applied and released
+unknown=req_valid
