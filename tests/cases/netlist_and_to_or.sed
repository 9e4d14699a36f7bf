0,/\bAND2x2_ASAP7_75t_\(R\|L\|SL\)\b/s//OR2x2_ASAP7_75t_\1/
