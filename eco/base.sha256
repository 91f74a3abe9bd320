1a9b608f8f67c5e53e2729e176b4b25cd7a4952097449f809ee680a72fe99845  build/aisrx/final.odb
681771fb8a165205b101dafa5e386cde0e4f4ff9208eeb7b20a628ccfce1d66e  build/aisrx/final.gds
