/^  PIN apb_clk$/,/^  END apb_clk$/ s/^\( *RECT\).*/\1  178.416 0 178.44 0.084 ;/
