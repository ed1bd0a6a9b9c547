module sg13g2_IOPadVss;

endmodule
