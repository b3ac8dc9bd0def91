/^  PIN jtag_tdo$/,/^  END jtag_tdo$/d
