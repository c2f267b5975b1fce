module mpc (clk,
    fill_tuser,
    ready);
 input clk;
 input fill_tuser;
 output ready;

 wire net1;
 wire \u_loader/net2 ;
 wire \u_loader/net3 ;

 BUFx2_ASAP7_75t_R hold1 (.A(fill_tuser),
    .Y(net1));
 BUFx2_ASAP7_75t_L \u_loader/hold2  (.A(net1),
    .Y(\u_loader/net2 ));
 BUFx3_ASAP7_75t_SL \u_loader/_17775_  (.A(\u_loader/net2 ),
    .Y(\u_loader/net3 ));
 DFFHQNx1_ASAP7_75t_R \u_loader/hold[0]$_DFF_P_  (.CLK(clk),
    .D(\u_loader/net3 ),
    .QN(ready));
endmodule
