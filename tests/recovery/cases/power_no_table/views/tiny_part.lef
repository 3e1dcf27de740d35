# written by tests/recovery/make_cases.py
VERSION 5.8 ;
MACRO tiny_part
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN d_in
    DIRECTION INPUT ;
  END d_in
  PIN q_out
    DIRECTION OUTPUT ;
  END q_out
END tiny_part
END LIBRARY
