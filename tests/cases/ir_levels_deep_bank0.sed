# Lower u_bank0's VDD to 0.68 V, a drop of 2.86% at the top alone
s/^\(u_bank0,VDD,[^,]*,[^,]*,[^,]*\),.*$/\1,0.680000/
