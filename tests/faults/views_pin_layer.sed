s/^\(north,[0-9]*,clk_frm,\)Metal4,/\1Metal2,/
