// The good case with addr[15] left out of the decode, so 0x8004 selects IRQ_ENABLE as well
module peafowl_chip (core_clk,
    irq,
    rst_n,
    spi_mosi,
    spi_sclk,
    test_mode);
 input core_clk;
 output irq;
 input rst_n;
 input spi_mosi;
 input spi_sclk;
 input test_mode;

 wire _00285_;
 wire _00612_;
 wire _02216_;
 wire _02217_;
 wire _02218_;
 wire _02219_;
 wire _02220_;
 wire _02221_;
 wire _02222_;
 wire _02223_;
 wire _05157_;
 wire _05412_;
 wire _11230_;
 wire _11262_;
 wire _11263_;
 wire _13718_;
 wire _14431_;
 wire _14432_;
 wire _14433_;
 wire _14434_;
 wire _14435_;
 wire _14436_;
 wire _14437_;
 wire irq_out;
 wire net1207;
 wire net8470;
 wire net11464;
 wire \u_core.host_addr[0] ;
 wire \u_core.host_addr[1] ;
 wire \u_core.host_addr[2] ;
 wire \u_core.host_addr[3] ;
 wire \u_core.host_addr[4] ;
 wire \u_core.host_addr[5] ;
 wire \u_core.host_addr[6] ;
 wire \u_core.host_addr[7] ;
 wire \u_core.host_addr[8] ;
 wire \u_core.host_addr[9] ;
 wire \u_core.host_addr[10] ;
 wire \u_core.host_addr[11] ;
 wire \u_core.host_addr[12] ;
 wire \u_core.host_addr[13] ;
 wire \u_core.host_addr[14] ;
 wire \u_core.host_addr[15] ;
 wire \u_core.irq_enable[0] ;
 wire \u_core.irq_enable[1] ;
 wire \u_core.irq_enable[2] ;
 wire \u_core.sym_rd_valid ;
 wire \u_core.u_irq_ctrl.irq_hold[0] ;
 wire \u_core.u_irq_ctrl.irq_hold[1] ;
 wire \u_core.u_irq_ctrl.irq_hold[2] ;
 wire \u_core.u_irq_ctrl.irq_hold[3] ;
 wire \u_core.u_reg_file.rd_data[0] ;
 wire \u_core.u_reg_file.rd_data[1] ;
 wire \u_core.u_reg_file.rd_data[2] ;
 wire \u_core.u_spi_slave.read_seen ;
 wire \u_core.u_spi_slave.read_sync ;
 wire \u_core.u_spi_slave.read_toggle ;
 wire \u_core.u_spi_slave.u_read_sync.meta ;
 wire \u_core.u_spi_slave.u_write_sync.meta ;
 wire \u_core.u_spi_slave.u_write_sync.q ;
 wire \u_core.u_spi_slave.write_seen ;
 wire \u_core.u_spi_slave.write_toggle ;
 wire \u_core.wr_data[0] ;
 wire \u_core.wr_data[1] ;
 wire \u_core.wr_data[2] ;

 sg13g2_inv_1 _20801_ (.Y(_02216_),
    .A(\u_core.u_spi_slave.write_toggle ));
 sg13g2_inv_1 _20802_ (.Y(_02217_),
    .A(\u_core.u_spi_slave.read_toggle ));
 sg13g2_nor3_1 _20811_ (.A(\u_core.host_addr[12] ),
    .B(\u_core.host_addr[13] ),
    .C(\u_core.host_addr[14] ),
    .Y(_14431_));
 sg13g2_nor4_1 _20812_ (.A(\u_core.host_addr[8] ),
    .B(\u_core.host_addr[9] ),
    .C(\u_core.host_addr[10] ),
    .D(\u_core.host_addr[11] ),
    .Y(_14432_));
 sg13g2_nor4_1 _20813_ (.A(\u_core.host_addr[4] ),
    .B(\u_core.host_addr[5] ),
    .C(\u_core.host_addr[6] ),
    .D(\u_core.host_addr[7] ),
    .Y(_14433_));
 sg13g2_nand3_1 _20814_ (.Y(_14434_),
    .A(_14431_),
    .B(_14432_),
    .C(_14433_));
 sg13g2_nor2_1 _20815_ (.A(\u_core.host_addr[0] ),
    .B(\u_core.host_addr[1] ),
    .Y(_11230_));
 sg13g2_inv_1 _20816_ (.Y(_14435_),
    .A(\u_core.host_addr[3] ));
 sg13g2_nand3_1 _20817_ (.Y(_14436_),
    .A(_11230_),
    .B(\u_core.host_addr[2] ),
    .C(_14435_));
 sg13g2_nor2_1 _20818_ (.A(_14434_),
    .B(_14436_),
    .Y(_14437_));
 sg13g2_xor2_1 _20819_ (.B(\u_core.u_spi_slave.u_write_sync.q ),
    .A(\u_core.u_spi_slave.write_seen ),
    .X(_11262_));
 sg13g2_nand2_1 _20820_ (.Y(_11263_),
    .A(_11262_),
    .B(_14437_));
 sg13g2_mux2_1 _20821_ (.A0(\u_core.wr_data[0] ),
    .A1(\u_core.irq_enable[0] ),
    .S(_11263_),
    .X(_02218_));
 sg13g2_mux2_1 _20822_ (.A0(\u_core.wr_data[1] ),
    .A1(\u_core.irq_enable[1] ),
    .S(_11263_),
    .X(_02219_));
 sg13g2_mux2_1 _20823_ (.A0(\u_core.wr_data[2] ),
    .A1(\u_core.irq_enable[2] ),
    .S(_11263_),
    .X(_02220_));
 sg13g2_and2_1 _20824_ (.A(_14437_),
    .B(\u_core.irq_enable[0] ),
    .X(_02221_));
 sg13g2_and2_1 _20825_ (.A(net8470),
    .B(\u_core.irq_enable[1] ),
    .X(_02222_));
 sg13g2_and2_1 _20826_ (.A(net1207),
    .B(\u_core.irq_enable[2] ),
    .X(_02223_));
 sg13g2_xnor2_1 _20827_ (.Y(_05412_),
    .A(\u_core.u_spi_slave.read_seen ),
    .B(\u_core.u_spi_slave.read_sync ));
 sg13g2_nor2_1 _20828_ (.A(_05412_),
    .B(\u_core.sym_rd_valid ),
    .Y(_00612_));
 sg13g2_inv_1 _20829_ (.Y(_13718_),
    .A(irq_out));
 sg13g2_a21oi_1 _20830_ (.A1(_13718_),
    .A2(net11464),
    .Y(_00285_),
    .B1(_05157_));
 sg13g2_nor2_1 _20831_ (.A(\u_core.u_irq_ctrl.irq_hold[0] ),
    .B(\u_core.u_irq_ctrl.irq_hold[1] ),
    .Y(_05157_));
 sg13g2_buf_2 fanout1208 (.A(net8470),
    .X(net1207));
 sg13g2_buf_1 fanout8471 (.A(_14437_),
    .X(net8470));
 sg13g2_buf_1 fanout11465 (.A(\u_core.sym_rd_valid ),
    .X(net11464));
 sg13g2_buf_2 output5 (.A(irq_out),
    .X(irq));
 sg13g2_sdfrbpq_1 \u_core.u_despreader.sym_rd_valid$_DFF_PN0_  (.Q(\u_core.sym_rd_valid ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_spi_slave.read_seen ),
    .D(_00612_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_irq_ctrl.irq$_DFF_PN0_  (.Q(irq_out),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_irq_ctrl.irq_hold[3] ),
    .D(_00285_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_irq_ctrl.irq_hold[0]$_DFFE_PN0P_  (.Q(\u_core.u_irq_ctrl.irq_hold[0] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_reg_file.rd_data[2] ),
    .D(irq_out),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_irq_ctrl.irq_hold[1]$_DFFE_PN0P_  (.Q(\u_core.u_irq_ctrl.irq_hold[1] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_irq_ctrl.irq_hold[0] ),
    .D(\u_core.u_irq_ctrl.irq_hold[0] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_irq_ctrl.irq_hold[2]$_DFFE_PN0P_  (.Q(\u_core.u_irq_ctrl.irq_hold[2] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_irq_ctrl.irq_hold[1] ),
    .D(\u_core.u_irq_ctrl.irq_hold[1] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_irq_ctrl.irq_hold[3]$_DFFE_PN0P_  (.Q(\u_core.u_irq_ctrl.irq_hold[3] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_irq_ctrl.irq_hold[2] ),
    .D(\u_core.u_irq_ctrl.irq_hold[2] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_reg_file.irq_enable[0]$_DFFE_PN0P_  (.Q(\u_core.irq_enable[0] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.wr_data[2] ),
    .D(_02218_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_reg_file.irq_enable[1]$_DFFE_PN0P_  (.Q(\u_core.irq_enable[1] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.irq_enable[0] ),
    .D(_02219_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_reg_file.irq_enable[2]$_DFFE_PN0P_  (.Q(\u_core.irq_enable[2] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.irq_enable[1] ),
    .D(_02220_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_reg_file.rd_data[0]$_DFFE_PN0P_  (.Q(\u_core.u_reg_file.rd_data[0] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.irq_enable[2] ),
    .D(_02221_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_reg_file.rd_data[1]$_DFFE_PN0P_  (.Q(\u_core.u_reg_file.rd_data[1] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_reg_file.rd_data[0] ),
    .D(_02222_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_reg_file.rd_data[2]$_DFFE_PN0P_  (.Q(\u_core.u_reg_file.rd_data[2] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_reg_file.rd_data[1] ),
    .D(_02223_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[0]$_DFFE_PN0P_  (.Q(\u_core.host_addr[0] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[1] ),
    .D(spi_mosi),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[1]$_DFFE_PN0P_  (.Q(\u_core.host_addr[1] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[2] ),
    .D(\u_core.host_addr[0] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[2]$_DFFE_PN0P_  (.Q(\u_core.host_addr[2] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[3] ),
    .D(\u_core.host_addr[1] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[3]$_DFFE_PN0P_  (.Q(\u_core.host_addr[3] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[4] ),
    .D(\u_core.host_addr[2] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[4]$_DFFE_PN0P_  (.Q(\u_core.host_addr[4] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[5] ),
    .D(\u_core.host_addr[3] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[5]$_DFFE_PN0P_  (.Q(\u_core.host_addr[5] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[6] ),
    .D(\u_core.host_addr[4] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[6]$_DFFE_PN0P_  (.Q(\u_core.host_addr[6] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[7] ),
    .D(\u_core.host_addr[5] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[7]$_DFFE_PN0P_  (.Q(\u_core.host_addr[7] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[8] ),
    .D(\u_core.host_addr[6] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[8]$_DFFE_PN0P_  (.Q(\u_core.host_addr[8] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[9] ),
    .D(\u_core.host_addr[7] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[9]$_DFFE_PN0P_  (.Q(\u_core.host_addr[9] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[10] ),
    .D(\u_core.host_addr[8] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[10]$_DFFE_PN0P_  (.Q(\u_core.host_addr[10] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[11] ),
    .D(\u_core.host_addr[9] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[11]$_DFFE_PN0P_  (.Q(\u_core.host_addr[11] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[12] ),
    .D(\u_core.host_addr[10] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[12]$_DFFE_PN0P_  (.Q(\u_core.host_addr[12] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[13] ),
    .D(\u_core.host_addr[11] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[13]$_DFFE_PN0P_  (.Q(\u_core.host_addr[13] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[14] ),
    .D(\u_core.host_addr[12] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[14]$_DFFE_PN0P_  (.Q(\u_core.host_addr[14] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[15] ),
    .D(\u_core.host_addr[13] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.addr[15]$_DFFE_PN0P_  (.Q(\u_core.host_addr[15] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_spi_slave.read_toggle ),
    .D(\u_core.host_addr[14] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.read_seen$_DFF_PN0_  (.Q(\u_core.u_spi_slave.read_seen ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_spi_slave.read_sync ),
    .D(\u_core.u_spi_slave.read_sync ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.read_toggle$_DFFE_PN0P_  (.Q(\u_core.u_spi_slave.read_toggle ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_spi_slave.write_toggle ),
    .D(_02217_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.u_read_sync.meta$_DFF_PN0_  (.Q(\u_core.u_spi_slave.u_read_sync.meta ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_spi_slave.write_seen ),
    .D(\u_core.u_spi_slave.read_toggle ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.u_read_sync.q$_DFF_PN0_  (.Q(\u_core.u_spi_slave.read_sync ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_spi_slave.u_read_sync.meta ),
    .D(\u_core.u_spi_slave.u_read_sync.meta ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.u_write_sync.meta$_DFF_PN0_  (.Q(\u_core.u_spi_slave.u_write_sync.meta ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.host_addr[0] ),
    .D(\u_core.u_spi_slave.write_toggle ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.u_write_sync.q$_DFF_PN0_  (.Q(\u_core.u_spi_slave.u_write_sync.q ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_spi_slave.u_write_sync.meta ),
    .D(\u_core.u_spi_slave.u_write_sync.meta ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.wr_data[0]$_DFFE_PN0P_  (.Q(\u_core.wr_data[0] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.sym_rd_valid ),
    .D(spi_mosi),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.wr_data[1]$_DFFE_PN0P_  (.Q(\u_core.wr_data[1] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.wr_data[0] ),
    .D(\u_core.wr_data[0] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.wr_data[2]$_DFFE_PN0P_  (.Q(\u_core.wr_data[2] ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(\u_core.wr_data[1] ),
    .D(\u_core.wr_data[1] ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.write_seen$_DFF_PN0_  (.Q(\u_core.u_spi_slave.write_seen ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_spi_slave.u_write_sync.q ),
    .D(\u_core.u_spi_slave.u_write_sync.q ),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_spi_slave.write_toggle$_DFFE_PN0P_  (.Q(\u_core.u_spi_slave.write_toggle ),
    .CLK(spi_sclk),
    .RESET_B(rst_n),
    .SCD(spi_mosi),
    .D(_02216_),
    .SCE(test_mode));
endmodule
