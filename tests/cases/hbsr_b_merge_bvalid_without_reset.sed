# s_axi_bvalid loses its reset
/s_axi_bvalid <= 1'b0;/d
