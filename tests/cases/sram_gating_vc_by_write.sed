# Virtual-clock SRAM clock gated by the write alone
s/\.enable      (enable)/.enable      (write)/
