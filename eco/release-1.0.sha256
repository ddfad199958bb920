0bb1d6448b81175629ed7177e3fb937bb24adc6bad25c619cc64ed480db86f1b  build/hdbtrx/final.def
