module sg13g2_IOPadIOVdd;

endmodule
