59a7905b349e5773fe23e85c3ed8abb2917725a7b6a08b5e77518ef36c9bec56  build/afton_agc/final.gds
5b355517386d8f02088eb344dcd805e31ffa45dd697788f4e7d3af2f7ea01aad  build/afton_chain/final.gds
