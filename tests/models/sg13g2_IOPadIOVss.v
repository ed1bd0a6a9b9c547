module sg13g2_IOPadIOVss;

endmodule
