// pkt_det register and count of release 1.2 with their next-state logic, as the flow writes them
module peafowl_chip (core_clk,
    pkt_det,
    rst_n,
    test_mode);
 input core_clk;
 output pkt_det;
 input rst_n;
 input test_mode;

 wire _00286_;
 wire _00322_;
 wire _01387_;
 wire _01413_;
 wire _01781_;
 wire _01782_;
 wire _01783_;
 wire _05163_;
 wire _05164_;
 wire _05165_;
 wire _05166_;
 wire _05167_;
 wire _05168_;
 wire _05170_;
 wire _11161_;
 wire _11162_;
 wire _11163_;
 wire _13732_;
 wire _13733_;
 wire _13734_;
 wire _13735_;
 wire _13736_;
 wire _13737_;
 wire net11120;
 wire net11177;
 wire pkt_det_out;
 wire \u_core.result_detect ;
 wire \u_core.u_irq_ctrl.pkt_hold[0] ;
 wire \u_core.u_irq_ctrl.pkt_hold[1] ;
 wire \u_core.u_irq_ctrl.pkt_hold[2] ;
 wire \u_core.u_irq_ctrl.pkt_hold[3] ;
 wire \u_core.u_soft_map.u_noise_floor.total[26] ;

 sg13g2_inv_1 _27440_ (.Y(_05163_),
    .A(pkt_det_out));
 sg13g2_nor2_1 _27441_ (.A(\u_core.u_irq_ctrl.pkt_hold[1] ),
    .B(\u_core.u_irq_ctrl.pkt_hold[0] ),
    .Y(_05164_));
 sg13g2_inv_1 _27442_ (.Y(_05165_),
    .A(_05164_));
 sg13g2_nor3_1 _27443_ (.A(\u_core.u_irq_ctrl.pkt_hold[2] ),
    .B(\u_core.u_irq_ctrl.pkt_hold[3] ),
    .C(_05165_),
    .Y(_05166_));
 sg13g2_nor2_1 _27444_ (.A(_05163_),
    .B(_05166_),
    .Y(_05167_));
 sg13g2_inv_1 _27445_ (.Y(_05168_),
    .A(_05167_));
 sg13g2_inv_1 _27447_ (.Y(_05170_),
    .A(net11120));
 sg13g2_nand2_1 _27448_ (.Y(_00286_),
    .A(_05168_),
    .B(_05170_));
 sg13g2_inv_1 _34418_ (.Y(_11161_),
    .A(\u_core.u_irq_ctrl.pkt_hold[3] ));
 sg13g2_nor3_1 _34419_ (.A(\u_core.u_irq_ctrl.pkt_hold[2] ),
    .B(_05163_),
    .C(_05165_),
    .Y(_11162_));
 sg13g2_nand2_1 _34420_ (.Y(_11163_),
    .A(_05163_),
    .B(net11120));
 sg13g2_o21ai_1 _34421_ (.B1(_11163_),
    .Y(_01387_),
    .A1(_11161_),
    .A2(_11162_));
 sg13g2_nand2_1 _37383_ (.Y(_13732_),
    .A(_11162_),
    .B(\u_core.u_irq_ctrl.pkt_hold[3] ));
 sg13g2_o21ai_1 _37384_ (.B1(\u_core.u_irq_ctrl.pkt_hold[2] ),
    .Y(_13733_),
    .A1(_05163_),
    .A2(_05165_));
 sg13g2_nand3_1 _37385_ (.B(_11163_),
    .C(_13733_),
    .A(_13732_),
    .Y(_01781_));
 sg13g2_inv_1 _37386_ (.Y(_13734_),
    .A(\u_core.u_irq_ctrl.pkt_hold[0] ));
 sg13g2_nand2_1 _37387_ (.Y(_13735_),
    .A(_05168_),
    .B(_11163_));
 sg13g2_o21ai_1 _37388_ (.B1(_13735_),
    .Y(_13736_),
    .A1(_13734_),
    .A2(_05163_));
 sg13g2_o21ai_1 _37389_ (.B1(\u_core.u_irq_ctrl.pkt_hold[1] ),
    .Y(_13737_),
    .A1(\u_core.u_irq_ctrl.pkt_hold[0] ),
    .A2(_05168_));
 sg13g2_o21ai_1 _37390_ (.B1(_13737_),
    .Y(_01782_),
    .A1(\u_core.u_irq_ctrl.pkt_hold[1] ),
    .A2(_13736_));
 sg13g2_o21ai_1 _37391_ (.B1(_13736_),
    .Y(_01783_),
    .A1(_13734_),
    .A2(_13735_));
 sg13g2_buf_2 place11121 (.A(\u_core.result_detect ),
    .X(net11120));
 sg13g2_buf_2 place11178 (.A(pkt_det_out),
    .X(net11177));
 sg13g2_sdfrbpq_1 \u_core.u_irq_ctrl.pkt_det$_DFF_PN0_  (.Q(pkt_det_out),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_irq_ctrl.pkt_hold[3] ),
    .D(_00286_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_irq_ctrl.pkt_hold[0]$_DFFE_PN0P_  (.Q(\u_core.u_irq_ctrl.pkt_hold[0] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_irq_ctrl.pkt_hold[2] ),
    .D(_01783_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_irq_ctrl.pkt_hold[1]$_DFFE_PN0P_  (.Q(\u_core.u_irq_ctrl.pkt_hold[1] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.result_detect ),
    .D(_01782_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_irq_ctrl.pkt_hold[2]$_DFFE_PN0P_  (.Q(\u_core.u_irq_ctrl.pkt_hold[2] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_irq_ctrl.pkt_hold[1] ),
    .D(_01781_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_irq_ctrl.pkt_hold[3]$_DFFE_PN0P_  (.Q(\u_core.u_irq_ctrl.pkt_hold[3] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_irq_ctrl.pkt_hold[0] ),
    .D(_01387_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_reg_file.result_detect$_DFFE_PN0P_  (.Q(\u_core.result_detect ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.u_soft_map.u_noise_floor.total[26] ),
    .D(_01413_),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_core.u_soft_map.u_noise_floor.total[26]$_DFF_PN0_  (.Q(\u_core.u_soft_map.u_noise_floor.total[26] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(pkt_det_out),
    .D(_00322_),
    .SCE(test_mode));
 sg13g2_IOPadOut16mA \u_pad_44_pkt_det.u_pad  (.c2p(net11177),
    .pad(pkt_det));
endmodule
