311ad65626dcb2dc18f3464a7ebc33278dc50bde9343391fd9181f46887030d5  ide_rx_port/final.def
a9ebc80b641e3fca919dc9f47c13cec6123a441b00894007c6278bbba21b2c8f  ide_rx_port/final.v
038c955b8a67c50d04466a756d2d337d5ca4e53ef41c7b2af9ab07e09454f16c  ide_rx/final.def
cb1b24c8aa3084b1f5d426d1a40ff0ca5f5d8231ec0901247fc6662ee8470931  ide_rx/final.v
