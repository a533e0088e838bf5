# Queue SRAM read clock gated by the write enable
s/\.enable      (read_enable)/.enable      (write_enable)/
