module sg13g2_IOPadVdd;

endmodule
